Static drop of the A0 layout at the 1.2 GHz grade
=================================================

Before any B0 layout we ran sign-off's power and ir checks on the released A0 layout (r16) with B0's limits, that
is the SRAM figures of the specification taken 1.2 times larger, and the workload at 0.833 ns::

    signoff run signoff/urpf_b0.toml --only power,ir -D b0=build/flow -D design=design.json \
      -D "workload=test=workload +period_ns=0.833" --out build/b0/ir-r16

A0's design description and the workload without ``+revision=1`` are needed here, since A0's ``STATUS`` reads
revision 0 and the A1 model stops the run on it. The feed points are those of the origin alignment::

    PASS  power        4 of 4 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.2717 % (at most 3), 20.6 mV at u_set.u_bank1.u_macro (255.032, 38.064)
    figures: power_mw=155.9

VDD read 1.26%. At 1.0 GHz the same layout read 1.05% and 2.74% at 130.4 mW (r16).

Where the current goes
----------------------

=======================================================  ==========
Part of the 155.9 mW                                     mW
=======================================================  ==========
SRAM figures of the specification, at 1.2 GHz           80.4
SRAM views' clock pins (3.23 mW a macro, 20 macros)      64.5
SRAM leakage                                             2.6
Standard cells, clock tree and wires                     8.4
=======================================================  ==========

The clock-pin figure is each macro's internal power in the check's instance table. The views charge it on every
clock edge, whatever ``ce_in`` holds, and every macro reads the same 3.23 mW. The workload's activity file shows how
rarely the macros are used: ``ce_in`` is high in 30% of the cycles on the DP table, 16% on level 1, 12, 9 and 5% on
levels 2 to 4, under 1% on level 5, and never on levels 6 to 9, on leaf banks 1 to 3 and on set bank 1. With the
clock stopped whenever ``ce_in`` is low, the clock pins would draw 5.0 mW in place of 64.5 mW, and the block about
96 mW in place of 156 mW.

Choice
------

The worst point is the southeast SRAM of the east column, on the net with four bumps over the block, as in r14.
Moving that column toward the bumps or adding metal below M8 acts on the same 20 mV by shortening its path, and
r14 found that doubling M6 gained 6% at a cost in routing and hold. Stopping the SRAM clocks acts on the current
itself and removes about 60 mW of the block's 156 mW. B0 therefore puts the project's clock-gate wrapper (the kit's
integrated clock gate) ahead of every SRAM's clock pin, enabled by the macro's ``ce``; the floorplan and the grid
stay as A0 has them. r21 measures the result on a B0 layout.

Not checked
-----------

* The savings depend on the workload. A table that sends most lookups to the last levels would clock those levels'
  SRAMs in most cycles; the specification's figures, which are charged whatever the activity, are unchanged.
* Only the origin alignment was run here.

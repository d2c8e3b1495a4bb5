First whole sign-off run
========================

The first ``signoff run signoff/urpf.toml`` on the routed layout of r08 (commit 7025afb) took about eight minutes.
Of its 32 checks, 27 pass, five are not applicable (frozen, antenna, rebuilt, levels, faults), and two fail.

::

    FAIL  ir           0 of 2 items passed, 327 s
            fail drop/VDD: 49.94 % (at most 3), 315 mV at u_leaf.u_bank3.u_macro (255.032, 124.848)
            fail drop/VSS: 76.154 % (at most 3), 480 mV at u_set.u_bank0.u_macro (255.032, 81.264)
    ERROR record       0 of 1 items passed, 0 s

Everything else passes: function (bench, coverage, mutants, gate-level simulation from random starts), logic
(size, structure, equivalence, RTL match, crossings), timing in both modes at SS, TT and FF (setup +79.7 ps,
hold +6.9 ps, clock latency 218 ps, skew 13.8 ps, port skew 7.3 ps), layout (placement, macros, grid, routing,
power) and the decks (DRC, LVS).

Power is 130.2 mW on the workload, 123.4 mW of it in the SRAM macros (the specification's figure for each macro
plus its Liberty power), so each rail carries about 206 mA. The best cell already sees 118 mV on VSS and 63 mV on
VDD, so the drop lies in the upper grid and the feeds, not near the cells. Each bump is fed as one 1.6 um square on
a 1.6 um M9 strap, and at 0.4 ohm a square such a strap drops about 0.25 ohm per um. The grid above M7 has to be
rebuilt, and the bumps fed over their pad footprint.

``record`` fails because runs/signoff.csv does not exist yet. It is recorded once the layout's figures are final.
Both misses stand in signoff/pending.

# Ejea-uRPF

Ejea-uRPF is the unicast reverse-path-forwarding check engine of a service-provider line card, one instance for each
400 Gb/s port group. It takes one source-address lookup per cycle at 1.0 GHz, walks a nine-level multibit trie held
in 20 single-port SRAM macros, and returns a pass or fail verdict 25 cycles later. Software programs the tables,
reads the counters and takes the interrupt over AXI4-Lite at 500 MHz. The block is hardened flat in ASAP7.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of run r08 (make picture); the grid above M7 was made denser in run r11.

## Targets and results

A0 is signed off: `signoff run signoff/urpf.toml` gives SIGNOFF PASS on the routed layout of commit 6bb559a
(run r12), with an empty pending list, and the project's own checks pass on the same layout. Figures come from that
run unless the row says otherwise.

| Target | Specification | Result | Source |
|---|---|---|---|
| Lookup rate | 1,000 M/s | 1,000 M/s | bench, workload run |
| Latency, request to verdict | at most 38 cycles | 25 cycles | bench, every run |
| Setup at SS, both modes | 0 ps slack | +82.2 ps | sign-off |
| Hold at FF, SS and TT, both modes | 0 ps slack | +12.0 ps | sign-off |
| Clock insertion at SS with derate | at most 350 ps | 265 ps (clk_core), 263 ps (clk_ctrl) | clock-tree check |
| Clock skew | at most 80 ps | 17.9 ps over both clocks | clock-tree check |
| Port registers from mean arrival | within 35 ps (plan) | 7.6 ps | clock-tree check |
| SLVT share | at most 32% of cells | 7.9% | final check |
| Utilization | 52% at the start | 51.9% placed, 52.2% routed | floorplan and final checks |
| Aspect ratio | about 1.4:1 | 261.36 x 187.92 um core, 1.39:1 | floorplan check |
| Signal layers | M2 to M7 | M2 to M7 | sign-off routing |
| Static IR drop per rail | at most 3% | 1.05% VDD, 2.74% VSS | sign-off |
| Scan chains | at most 600 flops | 16 chains, at most 270 | scan shift simulation |
| Spare cells | at least 2% of cell area, 30 um cover | 2.28%, 26.5 um | floorplan check (r04 placement) |
| Setup kept for A1 | at least 300 ps | 505 ps (read data), 677 ps (vrd_pass) | final check |
| Power on the workload | (no limit) | 130 mW, 123 mW of it in the SRAMs | sign-off |
| Cells | about 48,000 (estimate) | 15,637 synthesized, 19,994 routed | sign-off, final check |

The IR and power figures are estimates, since the SRAM macros have only a typical view and their power is the
specification's figure plus that view's. They also assume that the chip's bumps land on 30 um pads over the block
(see the integration notes, Power).

## Status

Closed: the specification, RTL (frozen at commit a85dd22), reference model and testbench; the whole A0 sign-off
(function, logic, timing in both modes at SS, TT and FF, layout, power and IR, DRC and LVS); the project's
floorplan, clock-tree, scan shift, reset, final and views checks; the hand-off views.

`make signoff` from an empty build folder, on commit c69c4bd, rebuilt the layout, gave SIGNOFF PASS with the
recorded figures matched, and passed every one of the project's own checks, each bad case failing as it should.

Open: the A1 metal change (ECO script, patched RTL and its tests, A1 sign-off and the layout XOR) is not started.

The block is hardened as one flat level, so sign-off times it whole and the project has no script of its own for
flat timing across a hierarchy.

## Building

The sign-off is the machine's `signoff` command (`signoff run signoff/urpf.toml`); only SIGNOFF PASS counts as
signed off. The flow needs the OpenROAD flow scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator, Yosys,
OpenROAD and KLayout, and the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst)
lists with their versions.

| Command | What it does |
|---|---|
| `make ci` | The landing checks, the project's test command: function in sign-off (lock, design, bench, coverage, mutants), the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check and the reset simulation, in about eight minutes |
| `make bench` | Every bench run in Verilator, in the four-state simulator, and from a random start state |
| `make equiv-synth`, `make equiv-placed` | Equivalence of a netlist with the RTL |
| `make synth` ... `make gds` | The flow by stage, under `build/flow`, each stage restarting from the one that changed |
| `make signoff` | A clean rebuild to GDS, the whole sign-off run and the project's own checks |
| `make floorplan-check`, `make clock-tree-check`, `make final-check`, `make reset-sim`, `make scan-shift` | The project's own checks of what sign-off does not measure, each with a bad case that must fail |

`build/` may be a link to a cache folder; a clean clone makes a plain one.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/](runs/): the run table and a record of each run that decided something

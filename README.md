# Ejea-uRPF

Ejea-uRPF is the unicast reverse-path-forwarding check engine of a service-provider line card, one instance for each
400 Gb/s port group. It takes one source-address lookup per cycle at 1.0 GHz, walks a nine-level multibit trie held
in 20 single-port SRAM macros, and returns a pass or fail verdict 25 cycles later. Software programs the tables,
reads the counters and takes the interrupt over AXI4-Lite at 500 MHz. The block is hardened flat in ASAP7.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of run r08 (make picture).

## Targets and results

Figures come from the routed layout of run r08 and the whole sign-off run r09, both on commit 7025afb.

| Target | Specification | Result | Source |
|---|---|---|---|
| Lookup rate | 1,000 M/s | 1,000 M/s | bench, workload run |
| Latency, request to verdict | at most 38 cycles | 25 cycles | bench, every run |
| Setup at SS, both modes | 0 ps slack | +79.7 ps | sign-off r09 |
| Hold at FF and SS, both modes | 0 ps slack | +6.9 ps | sign-off r09 |
| Clock insertion at SS with derate | at most 350 ps | 240 ps on both clocks | clock-tree check r08 |
| Clock skew | at most 80 ps | 18 ps over both clocks | clock-tree check r08 |
| Port registers from mean arrival | within 35 ps (plan) | 6 ps | clock-tree check r08 |
| Clock slew at TT | at most 60 ps | 41 ps | clock-tree check r08 |
| SLVT share | at most 32% of cells | 6.7% | final check r08 |
| Utilization | 52% at the start | 51.9% placed, 52.1% routed | floorplan and final checks r08 |
| Aspect ratio | about 1.4:1 | 261.36 x 187.92 um core, 1.39:1 | floorplan check r08 |
| Signal layers | M2 to M7 | M2 to M7 | sign-off routing r09 |
| Scan chains | at most 600 flops | 16 chains, at most 270 | scan shift simulation r08 |
| Spare cells | at least 2% of cell area, 30 um cover | 2.28%, 26.5 um | floorplan check r08 |
| Setup kept for A1 | at least 300 ps | 517 ps (read data), 687 ps (vrd_pass) | final check r08 |
| Static IR drop per rail | at most 3% | 49.9% VDD, 76.2% VSS, **not met** | sign-off r09 |
| Cells | about 48,000 (estimate) | 15,903 synthesized, 19,419 routed | r08 |

## Status

The design is not signed off. The whole sign-off run r09 passes every check but two: the static IR drop, which
the upper power grid and the bump feeds cannot meet yet, and the run record, which is written once the layout is
final. Both stand in signoff/pending.

Closed: the specification, RTL (frozen at commit a85dd22), reference model and testbench; function (bench,
coverage of 99.8% of lines and 99.0% of branches, 30 of 30 mutants, gate-level simulation), logic, timing in both
modes at three corners, placement, routing, DRC and LVS in sign-off; the project's floorplan, clock-tree, scan
shift, reset and final checks.

Open: IR drop and the A1 metal change.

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

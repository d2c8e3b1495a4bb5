# Ejea-uRPF

Ejea-uRPF is the unicast reverse-path-forwarding check engine of a service-provider line card, one instance for each
400 Gb/s port group. It takes one source-address lookup per cycle at 1.0 GHz, walks a nine-level multibit trie held
in 20 single-port SRAM macros, and returns a pass or fail verdict 25 cycles later. Software programs the tables,
reads the counters and takes the interrupt over AXI4-Lite at 500 MHz. The block is hardened flat in ASAP7.

![Placed layout](doc/images/layout.png)

The picture is the placed design of run r04 (make picture).

## Targets and results

Figures come from commit 2fe620e (run r04, detailed placement with ideal clocks) unless the row says otherwise.
"Not yet" marks a target whose stage has not been run.

| Target | Specification | Result | Source |
|---|---|---|---|
| Lookup rate | 1,000 M/s | 1,000 M/s | bench, workload run |
| Latency, request to verdict | at most 38 cycles | 25 cycles | bench, every run |
| clk_core setup at SS, placed | 0 ps slack | +76.8 ps | r04 |
| clk_ctrl setup at SS, placed | 0 ps slack | +88.4 ps | r04 |
| Hold at FF, routed | 0 ps slack | not yet | |
| Clock insertion | at most 350 ps | not yet | |
| Clock skew | at most 80 ps | not yet | |
| SLVT share | at most 32% of cells | 6.7% | r04 |
| Starting utilization | 52% | 51.9% | r04 |
| Aspect ratio | about 1.4:1 | 261.36 x 187.92 um, 1.39:1 | r04 |
| Scan chains | at most 600 flops | 16 chains, at most 270 | r04 |
| Spare cells | at least 2% of cell area, 30 um cover | 2.28%, 26.5 um | r04 |
| Static IR drop | at most 3% per rail | not yet | |
| Cells | about 48,000 (estimate) | 15,903 synthesized, 18,581 placed | r04 |

## Status

Closed: the specification, RTL, reference model and testbench; lock, design, bench, coverage (99.8% of lines,
99.0% of branches) and mutants (30 of 30, and 19 of 20 in control logic) pass in sign-off; the flow through
detailed placement with placed timing met at SS; on the placed design, sign-off's size, structure, equivalence,
RTL match, crossings and gate-level simulation pass, and so does its early run in both modes; the floorplan, scan
shift and reset checks pass.

Open: the clock tree, routing, GDS and the whole sign-off run, power and IR drop, RTL freeze, and the A1 metal
change. The design is not signed off.

## Building

The sign-off is the machine's `signoff` command (`signoff run signoff/urpf.toml`); only SIGNOFF PASS counts as
signed off. The flow needs the OpenROAD flow scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator, Yosys,
OpenROAD and KLayout, and the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst)
lists with their versions.

| Command | What it does |
|---|---|
| `make ci` | The landing checks, the project's test command: function in sign-off (lock, design, bench, mutants), the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check and the reset simulation |
| `make synth`, `make floorplan`, `make place` | The flow by stage, under `build/flow` |
| `make bench` | Every bench run in Verilator, in the four-state simulator, and from a random start state |
| `make equiv-synth`, `make equiv-placed` | Equivalence of a netlist with the RTL |
| `make floorplan-check`, `make reset-sim`, `make scan-shift` | The project's own checks, each with a self-test that must fail |

`build/` may be a link to a cache folder; a clean clone makes a plain one.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/](runs/): the run table and a record of each run that decided something

Placement of the first RTL
==========================

The whole flow from synthesis to detailed placement runs in about 40 s on
eight threads, and a second run from a clean folder gave the same figures.
Timing is at SS with ideal clocks, scan flops and clock gates in place, 5%
derates (10% on the SRAMs) and the clock uncertainties of the specification.

==============================  ==========================
Figure                          Value
==============================  ==========================
cells after synthesis           15,903 (4,168 registers)
cells after placement           18,581 (taps aside)
standard-cell area              3,099 um2 with taps
SLVT share                      1.7% synthesized, 6.7% placed
core                            261.36 x 187.92 um (1.39:1)
utilization                     51.9% (cells, taps, macros)
clk_core setup WNS / TNS        +76.8 ps / 0
clk_ctrl setup WNS / TNS        +88.4 ps / 0
hold WNS at SS                  +1.5 ps
global route overflow           0 (7.2% of tracks used)
spare clusters                  67, 2.27% of cell area
scan chains                     16: 11 of 269 or 270 on clk_core, 5 of 254 or 255 on clk_ctrl
==============================  ==========================

Worst paths
-----------

The worst setup paths of both clocks run from ``scan_en`` to scan enables
(clk_core +76.8 ps, clk_ctrl +88.4 ps). The worst paths between registers:

- ``u_level3.count_partial[28]`` to ``u_level4...u_node_ram.u_macro/addr_in[6]``,
  +89.5 ps: eight full-adder stages (partial counts, then the base) and the
  address mux, into a macro setup of 50 ps. The same shape sets the next five
  paths at levels 2, 4 and 8.
- ``u_rst_core.stage2`` to ``u_axi.rdata_q[7]``, +230 ps: the core reset
  crosses into the control domain with one core cycle, is buffered out to the
  register file's error and status terms and reaches the read-data mux.

RTL changes asked for
---------------------

- The plan keeps at least 300 ps of setup slack on the D input of the
  read-data register for the metal-only change. ``u_axi.rdata_q[7]`` has
  230 ps and ``rdata_q[3,4,8,9]`` 276 to 298 ps, all on the path from
  ``u_rst_core.stage2`` through ``core_rst`` in ``urpf_regfile.v`` (read error
  and status terms). A register of the core reset state in the control domain,
  as the plan describes, takes this path off the read data. ``vrd_pass``
  (+702 ps) and the interrupt register (+1,623 ps) are clear.
- The level address path (count partials plus base into ``addr_in``) leaves
  under 90 ps before the clock tree. The SRAM clock pins will arrive apart
  from the flops after the tree, so the sum of the partial counts, or the base
  add, should be split or pre-computed in ``urpf_level.v`` if the tree costs
  more than that.
- The SRAM instances carry a generate block name
  (``u_level1.memory.u_node_ram.u_macro``), where the fixed names are
  ``u_level1/u_node_ram/u_macro``. The layout scripts accept both; the names
  in the documents and sign-off configuration must follow whichever is kept.

Not checked
-----------

Hold at the fast corner, the clock tree, routing, DRC and IR drop were not
run. The placed DEF passed the early sign-off (lock, taps, constrained,
exceptions and SDC in both modes).

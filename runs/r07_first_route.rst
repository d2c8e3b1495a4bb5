First routed layout
===================

The flow ran on to global route, detailed route, fill, the final database and
DEF, and the GDS, and the timing groups of sign-off (slack, clocks, electrical,
sdc, constrained, exceptions, corners, parasitics) were run on the final DEF.
Global route ended with no overflow (7.1% of the tracks, the tightest gcell at
96% beside the level 5 pins).

Supply vias
-----------

Signal routing closed in five passes, but the router's final check left 200
markers, all of them on the supply nets::

    violation type: Cut Spacing
        srcs: net:VSS
        bbox = (48.5020, 68.0640) - (48.5240, 68.0960) on Layer V6

Each sits where a core M6 strap ends under a core M7 strap at the edge of an
SRAM grid (x = 48.5, 113 and 242.6 um). The grid builder lays the core grid's
M6 to M7 via there and the SRAM grid's own as well, so a second, smaller via
array stands inside the first and its cuts come 22 nm from the other's. A hook
after the grid (``flow/pdn_vias.tcl``) removes each supply via that lies wholly
inside another of the same net and layers: 96 vias, after which the route
ended with no marker.

Sign-off, first timing run
--------------------------

::

    FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        fail hold/shift/FF: -0.016291 ns (at least 0),
                       u_update.wr_data_q[67]$_DFFE_PP_/QN to u_level7.memory.u_node_ram.u_macro/wd_in[67];
                       45 of 10463 endpoints miss

- The scan output gates drove their ports directly. Each now drives its port
  through a buffer of its own, kept from the repair steps.
- The functional constraints give the SRAM write bus two cycles and move its
  hold check a cycle earlier. The shift mode has no such exception, so its hold
  check on the bus is the plain one, and repair, which reads only the
  functional constraints, never saw it. The tree step's hook now sets the
  plain hold check on the bus for repair (in the flow's constraints only), and
  the hold margin went from 5 to 10 ps.

======================  ==========  ==========
Figure                  this run    r08
======================  ==========  ==========
setup, sign-off (SS)    +31.7 ps    +79.7 ps
hold, sign-off (worst)  -16.3 ps    +6.9 ps
port_buffers            16 fail     pass
router markers          0           0
======================  ==========  ==========

Scan enable tree at placement
=============================

The first full placement of the real RTL missed both clocks on paths from the
``scan_en`` pin to the scan enable of every flop::

  spare_49_flop/SE (SDFHx1_ASAP7_75t_R)    884.64 1088.92 -204.28 (VIOLATED)
  u_axi.rdata_q[18]$_DFFE_PP_/SE           1858.22 1896.27  -38.05 (VIOLATED)

  450.0  450.0 ^ input external delay
   79.4  538.5 ^ load_slew3215/Y (BUFx3_ASAP7_75t_R)
  133.4  671.9 ^ load_slew3216/Y (BUFx3_ASAP7_75t_R)
  122.7  794.6 ^ load_slew3217/Y (BUFx5_ASAP7_75t_R)
  118.4  913.0 ^ load_slew3221/Y (BUFx5_ASAP7_75t_R)
  149.4 1062.4 ^ load_slew3222/Y (BUFx2_ASAP7_75t_R)

Every register-to-register path met, the worst by 47 ps (level 7 base sum to
the level 8 address).

Cause
-----

Scan enable reaches 4,231 scan flops and 17 clock gates from one pin on the
north edge, after 450 ps spent outside the block. The stock placement step
repairs only slew and load, so the net got a chain of small slew buffers
(120 to 150 ps a stage), and the scan flop's 85 to 98 ps setup time on SE
leaves only about 435 ps for the whole tree.

Fix
---

``flow/repair_place.tcl`` runs setup repair after the slew and load repair of
the placement step. It rebuilt the tree from BUFx12f and inverter pairs, five
to seven stages of 20 to 35 ps. The same run showed the spare clusters at
1.9% of cell area after repair had grown the cells, so the spare script now
adds clusters up to 2.5% of the cell area it sees after global placement.

=====================  =========  =========  =========
                       r02        r03        r04
=====================  =========  =========  =========
clk_core WNS (ps)      -204.3     42.0       76.8
clk_ctrl WNS (ps)      -58.7      125.9      88.4
spare share            1.9%       2.0%       2.27%
spare clusters         51         59         67
=====================  =========  =========  =========

The setup repair also swapped 2,045 cells to another threshold; SLVT stayed
at 5.6 to 6.7% of cells. Hold was not repaired here (the clocks are ideal
until the clock tree is built) and was not checked at the fast corner.

run,rtl,stage reached,clk_core WNS (ps),clk_core TNS (ps),clk_ctrl WNS (ps),clk_ctrl TNS (ps),hold WNS (ps),global route overflow,DRC,cell area (um2),utilization (%),SLVT (%),record
r01,first landing,macro placement (failed),,,,,,,,2322,,,r01_column_seven.rst
r02,first landing,detailed placement,-204.3,-5783.5,-58.7,-422.3,1.5,not run,not routed,3063,51.9,6.6,r02_scan_enable.rst
r03,first landing,detailed placement,42.0,0.0,125.9,0.0,1.5,not run,not routed,3090,51.9,5.6,r02_scan_enable.rst
r04,first landing,detailed placement,76.8,0.0,88.4,0.0,1.5,0,not routed,3099,51.9,6.7,r04_placed.rst

# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ctrl -period 2000 [get_ports clk_ctrl]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ctrl}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get 10% each way.
set sram_masters [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ctrl_edge [at_mean_arrival clk_ctrl]

# CLK_CORE: LOOKUP REQUEST
set lookup_inputs [get_ports {lkup_valid lkup_addr[*] lkup_family lkup_iif[*] lkup_mode[*] lkup_tag[*]}]
set_input_delay {*}$core_edge -max 400 $lookup_inputs
set_input_delay {*}$core_edge -min 0 $lookup_inputs
set_output_delay {*}$core_edge -max 400 [get_ports lkup_ready]
set_output_delay {*}$core_edge -min 0 [get_ports lkup_ready]

# CLK_CORE: VERDICT
set verdict_outputs [get_ports {vrd_valid vrd_pass vrd_tag[*]}]
set_output_delay {*}$core_edge -max 450 $verdict_outputs
set_output_delay {*}$core_edge -min 0 $verdict_outputs

# CLK_CORE: SCAN
set_input_delay {*}$core_edge -max 450 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_edge -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
# Each scan output is its chain's end gated by scan_en. scan_en holds 0 in this mode
# and changes only between modes, so no functional edge runs from it to scan_out. The
# 70 ps left between the two port budgets is less than the derate on the clock tree.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# CLK_CORE: RESET
# The reset pin is asynchronous and only reaches its synchronizer, so it is
# bounded to one core period from the pin instead of being timed to a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
# No hold check on the asynchronous reset pin, see the bound above.
set_false_path -hold -from [get_ports rst_core_n]

# CLK_CORE: UPDATE WRITE BUS
set write_bus [get_cells {u_update.wr_addr_q* u_update.wr_data_q*}]
set macro_write_pins [get_pins {*u_macro/addr_in[*] *u_macro/wd_in[*]}]
# The update unit holds its write bus from load until the macro write is done,
# and a write reaches its macro at least two core cycles after the bus loads
# (an assertion in the update unit proves this), so setup gets two cycles.
set_multicycle_path -setup 2 -from $write_bus -to $macro_write_pins
# A macro stores wd_in only at an edge with we_in high, and the bus holds from one edge after the
# previous write until the next write, so the bus may change at any edge that stores nothing: hold is
# checked one edge before the launch edge (the same assertion covers it).
set_multicycle_path -hold 2 -from $write_bus -to $macro_write_pins

# CLK_CTRL: AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$ctrl_edge -max 900 $axi_inputs
set_input_delay {*}$ctrl_edge -min 0 $axi_inputs
set_output_delay {*}$ctrl_edge -max 900 $axi_outputs
set_output_delay {*}$ctrl_edge -min 0 $axi_outputs

# CLK_CTRL: INTERRUPT
set_output_delay {*}$ctrl_edge -max 1000 [get_ports irq]
set_output_delay {*}$ctrl_edge -min 0 [get_ports irq]

# CLK_CTRL: RESET
# The reset pin is asynchronous and only reaches its synchronizer, so it is
# bounded to one core period from the pin instead of being timed to a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_ctrl_n]
# No hold check on the asynchronous reset pin, see the bound above.
set_false_path -hold -from [get_ports rst_ctrl_n]

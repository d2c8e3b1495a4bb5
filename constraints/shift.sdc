# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ctrl -period 10000 [get_ports clk_ctrl]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ctrl}]

# MODE
# Scan enable is held high, so every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# CLK_CORE: LOOKUP, VERDICT AND SCAN PORTS
set core_inputs [get_ports {lkup_valid lkup_addr[*] lkup_family lkup_iif[*] lkup_mode[*] lkup_tag[*] scan_en scan_in[*]}]
set core_outputs [get_ports {lkup_ready vrd_valid vrd_pass vrd_tag[*] scan_out[*]}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# CLK_CORE: RESET
# The reset pin is asynchronous and only reaches its synchronizer, so it is
# bounded from the pin instead of being timed to a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
# No hold check on the asynchronous reset pin, see the bound above.
set_false_path -hold -from [get_ports rst_core_n]

# CLK_CTRL: AXI4-LITE AND INTERRUPT
set ctrl_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set ctrl_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$ctrl_edge -max 3000 $ctrl_inputs
set_input_delay {*}$ctrl_edge -min 0 $ctrl_inputs
set_output_delay {*}$ctrl_edge -max 3000 $ctrl_outputs
set_output_delay {*}$ctrl_edge -min 0 $ctrl_outputs

# CLK_CTRL: RESET
# The reset pin is asynchronous and only reaches its synchronizer, so it is
# bounded from the pin instead of being timed to a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_ctrl_n]
# No hold check on the asynchronous reset pin, see the bound above.
set_false_path -hold -from [get_ports rst_ctrl_n]

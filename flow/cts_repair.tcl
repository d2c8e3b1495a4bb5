set block [ord::get_db_block]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK BALANCE
# Paths between the clocks are timed in one core cycle. clk_ctrl reaches only
# the south band next to its port and would arrive well ahead of clk_core, so
# buffers go between its port and its tree until the mean flip-flop arrivals
# at the slow corner agree.
proc mean_flop_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc root_driver {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    return [$iterm getInst]
  }
}

# Both roots and the delay buffers take the cell of clk_core's root, which
# drives a trunk of over 100 um.
set root_master [[root_driver clk_core] getMaster]
set root_driver [root_driver clk_ctrl]
$root_driver swapMaster $root_master
set port_net [[$block findBTerm clk_ctrl] getNet]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set later [mean_flop_arrival clk_core]
set earlier [mean_flop_arrival clk_ctrl]
set step 10.0
set balance_buffers {}
for {set index 0} {$index < 24} {incr index} {
  if {$later - $earlier < $step / 2} {
    break
  }
  set buffer [odb::dbInst_create $block $root_master "clock_balance_$index"]
  set net [odb::dbNet_create $block "clock_balance_net_$index"]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  lassign [inst_center $root_driver] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend balance_buffers $buffer
  detailed_placement
  estimate_parasitics -placement
  set arrival [mean_flop_arrival clk_ctrl]
  set step [expr {$arrival - $earlier}]
  set earlier $arrival
}
foreach buffer $balance_buffers {
  $buffer setDoNotTouch 1
}
utl::info FLW 945 [format "clk_ctrl delayed by %d buffers: mean flip-flop arrival %.1f ps, clk_core %.1f ps" \
  $index $earlier $later]

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which is
# known only now.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# The shift mode times the SRAM write bus as a plain one-cycle path, with its
# hold at the launch edge. Repair sees only the functional constraints, which
# move that check a cycle earlier, so the shift mode's check is set here.
set_multicycle_path -hold 1 -from [get_cells {u_update.wr_addr_q* u_update.wr_data_q*}] \
  -to [get_pins {*u_macro/addr_in[*] *u_macro/wd_in[*]}]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement

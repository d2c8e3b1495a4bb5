set block [ord::get_db_block]

# NETS ABOVE THE LEAVES
# Port nets, trunk and branches: every clock net from a port through buffers
# and clock gates that reaches no register or SRAM clock pin.
proc upper_clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend nets [$block findNet [get_full_name $source]]
    }
  }
  set upper {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"} {
          set leaf 1
        } elseif {[string match ICG* [$master getName]]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          set leaf 1
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      if {!$leaf} {
        lappend upper $net
      }
    }
    set nets $next
  }
  return $upper
}

proc root_driver {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    return [$iterm getInst]
  }
}

# ROOT BUFFERS
# Each root drives about 50 um of trunk from the southwest corner, so both
# take the cell that the tree builder picks for the trunk.
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach port {clk_core clk_ctrl} {
  [root_driver $port] swapMaster $root_master
}

# CLOCK ROUTING RULE
# Twice the layer's spacing keeps signal wires away from the nets above the
# leaves, which cross the whole block. The width stays the layer's own,
# because the kit's width table allows nothing between 0.032 and 0.16 um on
# M6 and M7.
create_ndr -name CLOCK_UPPER -spacing *2 -width *1
foreach net [upper_clock_nets] {
  assign_ndr -ndr CLOCK_UPPER -net [$net getName]
}

# CLOCK ROUTING LAYERS
# Clock nets that reach no register clock pin route on M6 and M7, and the
# leaf nets keep the signal layers. The router counts a clock gate's clock
# pin as a register's, so the nets into the gates keep the signal layers too.
set_routing_layers -clock M6-M7

# CLOCK BALANCE
# Paths between the clocks are timed in one core cycle. clk_ctrl reaches only
# the south band next to its port and would arrive well ahead of clk_core, so
# buffers go between its port and its root until the mean flip-flop arrivals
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

set root_box [[root_driver clk_ctrl] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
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
  assign_ndr -ndr CLOCK_UPPER -net [$net getName]
  $buffer setLocation $root_x $root_y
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

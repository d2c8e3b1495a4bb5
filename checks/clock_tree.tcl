set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

# LIMITS
# Insertion and skew are the specification's, the port-register spread the
# plan's (tighter than sign-off's), and the clock-pin slew at typical is
# sign-off's bar for the kit.
set insertion_limit 350.0
set skew_limit 80.0
set port_spread_limit 35.0
set typical_slew_limit 60.0

set mode $env(CLOCK_TREE_MODE)
set corner $env(CLOCK_TREE_CORNER)
set parasitics $env(CLOCK_TREE_PARASITICS)
set tag "$mode $corner"

# PORTS WHOSE REGISTERS ARE HELD TO THE MEAN
set port_inputs {lkup_* s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
  s_axi_arvalid s_axi_araddr* s_axi_rready}
set port_outputs {lkup_ready vrd_* s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
  s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}

if {[catch {
  # LIBRARIES
  set platform $env(FLOW_HOME)/platforms/asap7
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$stamp.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256 fakeram_256x64} {
    read_liberty $lib_dir/$master.lib
  }

  # DESIGN AND PARASITICS
  read_db $env(CLOCK_TREE_DB)
  set block [ord::get_db_block]
  if {[info exists env(CLOCK_TREE_EDIT)] && $env(CLOCK_TREE_EDIT) ne ""} {
    source $env(CLOCK_TREE_EDIT)
  }
  read_sdc $env(CLOCK_TREE_SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  switch $parasitics {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extracted {
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      set spef [file join $env(CLOCK_TREE_OUT) clock_tree_${mode}_${corner}.spef]
      write_spef $spef
      read_spef $spef
    }
    default {
      error "parasitics must be placement, global_routing or extracted, not $parasitics"
    }
  }

  # CLOCK NETWORK
  # Every net from a clock port through buffers, inverters and clock gates,
  # and the sinks where it ends: register, clock gate and SRAM clock pins.
  set network_pins {}
  set sinks {}
  set patterns {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set nets [list [$block findNet [get_full_name $source]]]
      while {[llength $nets]} {
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set plain [string map {\\ ""} $pin_name]
            dict set patterns $plain $pin_name
            set pin_name $plain
            lappend network_pins $pin_name
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
              continue
            }
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] getType] eq "BLOCK"} {
              dict set sinks $pin_name [list [get_name $clock] macro]
            } elseif {[string match ICG* $master]} {
              dict set sinks $pin_name [list [get_name $clock] gate]
              lappend next [[$inst findITerm GCLK] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
              dict set sinks $pin_name [list [get_name $clock] flop]
            } else {
              foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend next [$output getNet]
                }
              }
            }
          }
        }
        set nets $next
      }
    }
  }
  if {![dict size $sinks]} {
    error "no clock sinks found"
  }

  # ARRIVALS
  set late {}
  set middle {}
  foreach {pin_name info} $sinks {
    set pin [get_pins [dict get $patterns $pin_name]]
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$arrival eq "" || $early eq "" || abs($arrival) > 1e6} {
      error "no clock arrival at $pin_name"
    }
    dict set late $pin_name $arrival
    dict set middle $pin_name [expr {($arrival + $early) / 2.0}]
  }

  # INSERTION AND SKEW
  # Skew is taken over the flip-flops and SRAMs of each clock, then of both
  # together, since the clocks are balanced to one insertion.
  set clocks [lsort -unique [lmap {pin_name info} $sinks {lindex $info 0}]]
  set all_registers {}
  foreach clock $clocks {
    set worst ""
    set registers {}
    set flop_middles {}
    foreach {pin_name info} $sinks {
      lassign $info sink_clock kind
      if {$sink_clock ne $clock} {
        continue
      }
      set arrival [dict get $late $pin_name]
      if {$worst eq "" || $arrival > [dict get $late $worst]} {
        set worst $pin_name
      }
      if {$kind ne "gate"} {
        lappend registers $pin_name
      }
      if {$kind eq "flop"} {
        lappend flop_middles [dict get $middle $pin_name]
      }
    }
    lappend all_registers {*}$registers
    set insertion [dict get $late $worst]
    set message [format "%s %s insertion %.1f ps at %s" $tag $clock $insertion $worst]
    if {$insertion > $insertion_limit} {
      fail "$message, over $insertion_limit"
    } else {
      pass $message
    }
    set arrivals [lmap pin_name $registers {dict get $late $pin_name}]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set message [format "%s %s skew %.1f ps (%.1f to %.1f ps over %d registers)" $tag $clock $skew \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $registers]]
    if {$skew > $skew_limit} {
      fail "$message, over $skew_limit"
    } else {
      pass $message
    }
    set mean($clock) [expr {[tcl::mathop::+ {*}$flop_middles] / [llength $flop_middles]}]
    puts [format "     %s %s mean flip-flop arrival %.1f ps" $tag $clock $mean($clock)]
  }
  set arrivals [lmap pin_name $all_registers {dict get $late $pin_name}]
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set message [format "%s skew %.1f ps over both clocks" $tag $skew]
  if {$skew > $skew_limit} {
    fail "$message, over $skew_limit"
  } else {
    pass $message
  }

  # PORT REGISTERS
  # Registers that capture from the lookup and AXI inputs or launch to the
  # verdict, ready, AXI and interrupt outputs, against their clock's mean
  # flip-flop arrival.
  set port_registers {}
  set inputs [get_ports $port_inputs]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $sinks $cell/CLK]} {
      dict set port_registers $cell/CLK 1
    }
  }
  set outputs [get_ports $port_outputs]
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
    set pin [get_property $path startpoint]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $sinks $cell/CLK]} {
      dict set port_registers $cell/CLK 1
    }
  }
  if {![dict size $port_registers]} {
    error "no registers found on the port paths"
  }
  foreach clock $clocks {
    set worst ""
    set worst_offset -1.0
    set count 0
    foreach name [dict keys $port_registers] {
      if {[lindex [dict get $sinks $name] 0] ne $clock} {
        continue
      }
      incr count
      set offset [expr {abs([dict get $middle $name] - $mean($clock))}]
      if {$offset > $worst_offset} {
        set worst $name
        set worst_offset $offset
      }
    }
    if {!$count} {
      continue
    }
    set message [format "%s %s port registers within %.1f ps of the mean (%d registers, worst %s)" \
      $tag $clock $worst_offset $count $worst]
    if {$worst_offset > $port_spread_limit} {
      fail "$message, over $port_spread_limit"
    } else {
      pass $message
    }
  }

  # CLOCK SLEW
  # At typical against sign-off's bar, and at every corner against the SDC's
  # clock-path limit where it sets one.
  set sdc_text [read [set channel [open $env(CLOCK_TREE_SDC)]]]
  close $channel
  set slew_limit ""
  foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      regexp {\s([0-9]+(?:\.[0-9]*)?)\s} "$line " -> slew_limit
    }
  }
  if {$corner eq "TT"} {
    set slew_limit [expr {$slew_limit eq "" ? $typical_slew_limit : min($slew_limit, $typical_slew_limit)}]
  }
  set worst ""
  set worst_slew -1.0
  set over {}
  foreach pin_name [lsort -unique $network_pins] {
    set pin [get_pins [dict get $patterns $pin_name]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
        set worst $pin_name
      }
      if {$slew ne "" && $slew_limit ne "" && $slew > $slew_limit} {
        dict set over $pin_name $slew
      }
    }
  }
  foreach {pin_name slew} [lrange [lsort -stride 2 -index 1 -real -decreasing $over] 0 19] {
    puts [format "     %s slew %.1f ps at %s" $tag $slew $pin_name]
  }
  set message [format "%s clock slew at most %.1f ps (%d pins, worst %s)" $tag $worst_slew \
    [llength [lsort -unique $network_pins]] $worst]
  if {$slew_limit ne "" && $worst_slew > $slew_limit} {
    fail "$message, over $slew_limit"
  } else {
    pass "$message[expr {$slew_limit eq "" ? ", no limit at this corner" : ""}]"
  }

  # RULE AND LAYERS BY LEVEL
  # Root is the port's net and the delay buffers' nets beside the root buffer,
  # trunk the rest of the run of single-load nets from the port, branch every
  # other net that reaches no register or SRAM clock pin, and leaf the nets at
  # those pins.
  # Every net above the leaves must carry a rule of at least twice each
  # routing layer's spacing. Layers are read from the wires once routed, and
  # from the global route's guides before that.
  proc net_layer_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {![$shape isVia]} {
          dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
        }
      }
      return [list wire $lengths]
    }
    set guides [$net getGuides]
    if {[llength $guides]} {
      foreach guide $guides {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
      }
      return [list guides $lengths]
    }
    return [list none {}]
  }

  proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }

  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set routing_layers {}
  for {set number [$block getMinRoutingLayer]} {$number <= [$block getMaxRoutingLayer]} {incr number} {
    lappend routing_layers [$tech findRoutingLayer $number]
  }
  set clock_layers "the signal layers"
  if {[$block getMinLayerForClock] > 0} {
    set clock_layers [format "%s to %s" [[$tech findRoutingLayer [$block getMinLayerForClock]] getName] \
      [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]]
  }
  puts "     $tag clock nets above the leaves may route on $clock_layers"

  set net_levels {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set nets [list [list [$block findNet [get_full_name $source]] root]]
      while {[llength $nets]} {
        set next {}
        foreach item $nets {
          lassign $item net level
          set leaf 0
          set outputs {}
          set loads 0
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK"} {
              set leaf 1
            } elseif {[string match ICG* [$master getName]]} {
              lappend outputs [[$inst findITerm GCLK] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
              set leaf 1
            } else {
              foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend outputs [$output getNet]
                }
              }
            }
          }
          if {$leaf} {
            set level leaf
          } elseif {$loads > 1} {
            set level branch
          }
          lappend net_levels [list [get_name $clock] $level $net]
          foreach output $outputs {
            if {$level ni {root trunk}} {
              set output_level branch
            } elseif {$level eq "root" && [pin_span $output] < 5 * $dbu} {
              set output_level root
            } else {
              set output_level trunk
            }
            lappend next [list $output $output_level]
          }
        }
        set nets $next
      }
    }
  }
  if {![llength $net_levels]} {
    error "no clock nets found"
  }

  set missing {}
  set upper_count 0
  foreach clock [lsort -unique [lmap item $net_levels {lindex $item 0}]] {
    foreach level {root trunk branch leaf} {
      set count 0
      set rules {}
      set lengths {}
      set sources {}
      foreach item $net_levels {
        lassign $item net_clock net_level net
        if {$net_clock ne $clock || $net_level ne $level} {
          continue
        }
        incr count
        set rule [$net getNonDefaultRule]
        set double_spacing 0
        if {$rule ne "NULL"} {
          dict incr rules [$rule getName]
          set double_spacing 1
          foreach layer $routing_layers {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL" || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
              set double_spacing 0
            }
          }
        } else {
          dict incr rules none
        }
        if {$level ne "leaf"} {
          incr upper_count
          if {!$double_spacing} {
            lappend missing "$level net [$net getName] of $clock"
          }
        }
        lassign [net_layer_lengths $net] source net_lengths
        dict set sources $source 1
        dict for {layer length} $net_lengths {
          dict incr lengths $layer $length
        }
      }
      if {!$count} {
        continue
      }
      set total [expr {[tcl::mathop::+ 0 {*}[dict values $lengths]] / double($dbu)}]
      set shares {}
      foreach layer [lsort [dict keys $lengths]] {
        set length [expr {[dict get $lengths $layer] / double($dbu)}]
        if {$total > 0 && $length / $total >= 0.005} {
          lappend shares [format "%s %.0f%%" $layer [expr {100.0 * $length / $total}]]
        }
      }
      set rule_text [join [lmap {name number} $rules {format "%s on %d" $name $number}] ", "]
      if {[dict exists $sources none] && [dict size $sources] == 1} {
        set layer_text "not routed"
      } else {
        set layer_text [format "%.0f um of %s: %s" $total [join [dict keys $sources] " and "] [join $shares ", "]]
      }
      puts [format "     %s %s %-6s %3d nets, rule %s; %s" $tag $clock $level $count $rule_text $layer_text]
    }
  }
  if {!$upper_count} {
    error "no clock nets above the leaves found"
  }
  foreach name [lrange $missing 0 9] {
    puts "     $tag $name has no double-spacing rule"
  }
  set message [format "%s double-spacing rule on %d of %d root, trunk and branch nets" $tag \
    [expr {$upper_count - [llength $missing]}] $upper_count]
  if {[llength $missing]} {
    fail $message
  } else {
    pass $message
  }
} error]} {
  fail "$tag: $error"
}

if {$failures} {
  puts "CLOCK TREE FAIL $tag: $failures"
  exit 1
}
puts "CLOCK TREE PASS $tag"

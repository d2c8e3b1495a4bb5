set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

if {[catch {
  read_db $env(FLOORPLAN_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }
  if {[info exists env(FLOORPLAN_EDIT)] && $env(FLOORPLAN_EDIT) ne ""} {
    source $env(FLOORPLAN_EDIT)
  }

  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_lx [um [$core xMin]]
  set core_ly [um [$core yMin]]
  set core_ux [um [$core xMax]]
  set core_uy [um [$core yMax]]
  set halo 2.0

  set macros {}
  set cells {}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      lappend macros $inst
      set macro_area [expr {$macro_area + $area}]
    } else {
      lappend cells $inst
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # UTILIZATION AND OUTLINE
  # A0 plans 52% and a core of 1.4:1. A floorplan with a fixed outline gives
  # its utilization, aspect and die (width and height in um) in the environment.
  set planned_utilization [expr {[info exists env(FLOORPLAN_UTILIZATION)] ? $env(FLOORPLAN_UTILIZATION) : 52.0}]
  set planned_aspect [expr {[info exists env(FLOORPLAN_ASPECT)] ? $env(FLOORPLAN_ASPECT) : 1.4}]
  set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  if {abs($utilization - $planned_utilization) > 3.0} {
    fail [format "utilization %.1f%%, planned %.0f%%" $utilization $planned_utilization]
  } else {
    pass [format "utilization %.1f%%" $utilization]
  }
  set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
  if {abs($aspect - $planned_aspect) > 0.05} {
    fail [format "core aspect %.2f, planned %.2f" $aspect $planned_aspect]
  } else {
    pass [format "core aspect %.2f" $aspect]
  }
  if {[info exists env(FLOORPLAN_DIE)] && $env(FLOORPLAN_DIE) ne ""} {
    lassign $env(FLOORPLAN_DIE) die_width die_height
    set width [um [expr {[$die xMax] - [$die xMin]}]]
    set height [um [expr {[$die yMax] - [$die yMin]}]]
    if {abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} {
      fail [format "die %.3f x %.3f um, planned %.3f x %.3f" $width $height $die_width $die_height]
    } else {
      pass [format "die %.3f x %.3f um (%.0f um2)" $width $height [expr {$width * $height}]]
    }
  }

  # MACROS
  set planned_macros [expr {[info exists env(FLOORPLAN_MACROS)] ? $env(FLOORPLAN_MACROS) : 20}]
  if {[llength $macros] != $planned_macros} {
    fail "[llength $macros] macros, planned $planned_macros"
  }
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set lx [um [$box xMin]]
    set ly [um [$box yMin]]
    set ux [um [$box xMax]]
    set uy [um [$box yMax]]
    set orient [$macro getOrient]
    if {$orient ni {R0 MY}} {
      fail "$name stands $orient, only R0 and MY keep its pins on a vertical edge"
      continue
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      fail "$name is not fixed"
    }
    if {$lx < $core_lx - 1e-3 || $ly < $core_ly - 1e-3 || $ux > $core_ux + 1e-3 || $uy > $core_uy + 1e-3} {
      fail "$name lies outside the core"
    }

    # the pin edge must face rows, not the core edge or another macro
    set pin_x [expr {$orient eq "R0" ? $lx : $ux}]
    set face_x [expr {$orient eq "R0" ? $pin_x - $halo - 1.0 : $pin_x + $halo + 1.0}]
    set faces_rows 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[um [$row_box xMin]] <= $face_x && [um [$row_box xMax]] >= $face_x
          && [um [$row_box yMin]] >= $ly && [um [$row_box yMax]] <= $uy} {
        set faces_rows 1
        break
      }
    }
    if {!$faces_rows} {
      fail "$name has its pins toward no channel ($orient)"
    }

    # rows and cells keep out of the 2 um halo
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[um [$row_box xMin]] < $ux + $halo - 1e-3 && [um [$row_box xMax]] > $lx - $halo + 1e-3
          && [um [$row_box yMin]] < $uy + $halo - 1e-3 && [um [$row_box yMax]] > $ly - $halo + 1e-3} {
        fail "row [$row getName] enters the halo of $name"
        break
      }
    }
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
          && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        fail "$name overlaps [$other getName]"
      }
    }
    # rows shorter than 14 um between a macro and the west or east core
    # edge would get no taps, so such a macro stands flush with the edge
    foreach gap [list [expr {$lx - $core_lx}] [expr {$core_ux - $ux}]] {
      if {$gap > 0.5 && $gap < 14.0 + $halo} {
        fail [format "%s leaves %.1f um of rows beside the core edge" $name $gap]
      }
    }
  }
  set halo_cells 0
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[um [$box xMin]] < [um [$macro_box xMax]] + $halo - 1e-3 && [um [$box xMax]] > [um [$macro_box xMin]] - $halo + 1e-3
          && [um [$box yMin]] < [um [$macro_box yMax]] + $halo - 1e-3 && [um [$box yMax]] > [um [$macro_box yMin]] - $halo + 1e-3} {
        incr halo_cells
        break
      }
    }
  }
  if {$halo_cells} {
    fail "$halo_cells cells stand inside macro halos"
  } else {
    pass "[llength $macros] macros: R0 or MY, pins toward channels, 2 um halos clear"
  }

  # PIN SIDES
  set die_ux [um [$die xMax]]
  set die_uy [um [$die yMax]]
  set sides {
    west {lkup_*}
    east {vrd_*}
    south {s_axi_* irq clk_* rst_*}
    north {scan_*}
  }
  set wrong 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected $side
        }
      }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      fail "port $name has no pin"
      incr wrong
      continue
    }
    set box [[lindex $bpins 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    set side [expr {$x < 1.0 ? "west" : $x > $die_ux - 1.0 ? "east" : $y < 1.0 ? "south" : $y > $die_uy - 1.0 ? "north" : "inside"}]
    if {$side ne $expected} {
      fail "port $name is on the $side edge, planned $expected"
      incr wrong
    } elseif {[string match clk_* $name] || [string match rst_* $name]} {
      if {$x > 30.0} {
        fail [format "port %s stands %.1f um from the southwest corner" $name $x]
        incr wrong
      }
    }
    if {$layer ni {M2 M3 M4 M5 M6 M7}} {
      fail "port $name is on $layer"
      incr wrong
    }
  }
  if {!$wrong} {
    pass "signal ports on their planned edges and layers"
  }

  # ROUTING LAYERS
  set settings [open $env(FLOW_CONFIG)]
  set text [read $settings]
  close $settings
  foreach {variable expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![regexp -line "^export $variable = (\\S+)\$" $text -> value] || $value ne $expected} {
      fail "$variable is not $expected in the flow settings"
    } else {
      pass "$variable = $value"
    }
  }

  # SCAN CHAINS
  proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
          foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
              set next [[$inst findITerm $pin] getNet]
              break
            }
          }
        }
      }
      set net $next
    }
    return ""
  }
  # The gate that holds a scan output at 0 in functional mode takes scan_en on its B input,
  # through the buffers and inverter pairs of the scan enable tree.
  proc scan_enable_gate {inst} {
    set net [[$inst findITerm B] getNet]
    set inversions 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_en"} {
          return [expr {$inversions % 2 == 0}]
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        return 0
      }
      if {[string match INV* [[$driver getMaster] getName]]} {
        incr inversions
      }
      set net [[$driver findITerm A] getNet]
    }
    return 0
  }

  # The next flop of a chain and the chain's end are found through the
  # buffers and inverters that repair may have put on the scan path.
  proc scan_loads {net} {
    set flops {}
    set ports {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend flops $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        } elseif {$pin eq "A" && [regexp {^AND2} [[$inst getMaster] getName]] && [scan_enable_gate $inst]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    return [list $flops $ports]
  }

  set on_chain {}
  set chain_count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last ""
    while {$net ne "NULL"} {
      lassign [scan_loads $net] flops ports
      if {[llength $flops] > 1} {
        fail "chain $chain forks after [expr {$last eq "" ? "its input" : [$last getName]}]"
      }
      if {![llength $flops]} {
        break
      }
      set next [lindex $flops 0]
      if {[dict exists $on_chain [$next getName]]} {
        fail "chain $chain comes back to [$next getName]"
        break
      }
      dict set on_chain [$next getName] $chain
      incr length
      dict set domains [clock_port [[$next findITerm CLK] getNet]] 1
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    if {!$length} {
      continue
    }
    incr chain_count
    if {$length > 600} {
      fail "chain $chain holds $length flops"
    }
    if {[dict size $domains] != 1} {
      fail "chain $chain spans the clocks [dict keys $domains]"
    }
    if {[string match u_rst_* [$last getName]]} {
      fail "chain $chain ends on the synchronizer [$last getName]"
    }
    set reaches_port [expr {"scan_out\[$chain\]" in $ports}]
    if {!$reaches_port} {
      fail "chain $chain does not end on scan_out\[$chain\]"
    }
  }
  set scan_flops 0
  set missing 0
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
      if {![dict exists $on_chain [$inst getName]]} {
        incr missing
      }
    }
    if {[string match u_rst_* [$inst getName]] && [dict exists $on_chain [$inst getName]]} {
      fail "synchronizer [$inst getName] is on a chain"
    }
  }
  if {$missing} {
    fail "$missing of $scan_flops scan flops are on no chain"
  } elseif {!$scan_flops} {
    fail "no scan flops"
  } else {
    pass "$scan_flops scan flops on $chain_count chains of at most 600, one clock each"
  }

  # SPARE CLUSTERS
  set clusters {}
  set spare_area 0.0
  foreach inst $cells {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index kind]} {
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      dict lappend clusters $index $kind
      if {$kind eq "flop"} {
        set box [$inst getBBox]
        dict set flop_place $index [list [um [$box xMin]] [um [$box yMin]] [clock_port [[$inst findITerm CLK] getNet]]]
      }
    }
  }
  set share [expr {100.0 * $spare_area / $cell_area}]
  if {$share < 2.0} {
    fail [format "spare clusters hold %.2f%% of cell area" $share]
  } else {
    pass [format "%d spare clusters, %.2f%% of cell area" [dict size $clusters] $share]
  }
  dict for {index kinds} $clusters {
    foreach kind {nand2 nor2 inv aoi21 xor2 mux flop tie} {
      if {$kind ni $kinds} {
        fail "spare cluster $index lacks its $kind"
      }
    }
  }
  set farthest 0.0
  for {set py $core_ly} {$py <= $core_uy} {set py [expr {$py + 2.0}]} {
    for {set px $core_lx} {$px <= $core_ux} {set px [expr {$px + 2.0}]} {
      set nearest 1e9
      dict for {index place} $flop_place {
        set nearest [expr {min($nearest, hypot([lindex $place 0] - $px, [lindex $place 1] - $py))}]
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
  if {$farthest > 30.0} {
    fail [format "a core point lies %.1f um from the nearest spare cluster" $farthest]
  } else {
    pass [format "every core point within %.1f um of a spare cluster" $farthest]
  }
  # Clusters beside the registers that the A1 change rewires. A layout that
  # already holds A1's function sets FLOORPLAN_ECO_ANCHORS to 0.
  set eco_anchors {
    counters {u_counters?ev_*} clk_core
    verdict {u_verdict?out_*} ""
    control {u_regs?irq_q* u_axi?rdata_q*} ""
  }
  if {[info exists env(FLOORPLAN_ECO_ANCHORS)] && !$env(FLOORPLAN_ECO_ANCHORS)} {
    puts "note the clusters beside the A1 change's registers are not checked"
    set eco_anchors {}
  }
  foreach {group patterns clock} $eco_anchors {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst $cells {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set box [$inst getBBox]
          set sum_x [expr {$sum_x + [um [$box xMin]]}]
          set sum_y [expr {$sum_y + [um [$box yMin]]}]
          incr count
        }
      }
    }
    set worst 1e9
    if {$count} {
      dict for {index place} $flop_place {
        if {$clock ne "" && [lindex $place 2] ne $clock} {
          continue
        }
        set worst [expr {min($worst, hypot([lindex $place 0] - $sum_x / $count, [lindex $place 1] - $sum_y / $count))}]
      }
    }
    if {!$count} {
      fail "no register matches the $group group"
    } elseif {$worst > 10.0} {
      fail [format "the nearest spare cluster lies %.1f um from the %s registers" $worst $group]
    } else {
      pass [format "a spare cluster %.1f um from the %d %s registers" $worst $count $group]
    }
  }
} message]} {
  puts "FAIL the check stopped: $message"
  exit 1
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0

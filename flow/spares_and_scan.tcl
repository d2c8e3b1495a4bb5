# Hooks are sourced inside a procedure; the procedures below share these.
global block db dbu core rows row_index row_levels row_orient taken cluster_rows cluster_width cluster_area row_height site_width scan_flops clusters scan_enable

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CLOCK ROOTS
# A register's domain is the clock port that its clock pin reaches back to,
# through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $net
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "NULL"
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return "NULL"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# SPARE STRIP
# The seam strips were blocked for global placement only.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# SPARE CLUSTER CONTENTS
# Two rows: the gates and their tie cell, then the mux stand-in and the flop.
# ASAP7 has no MUX2, so an AO22x1 with the cluster's INV stands in for it.
set cluster_rows {
  {{nand2 NAND2x1_ASAP7_75t_R} {nor2 NOR2x1_ASAP7_75t_R} {inv INVx1_ASAP7_75t_R}
   {aoi21 AOI21x1_ASAP7_75t_R} {xor2 XOR2x1_ASAP7_75t_R} {tie TIELOx1_ASAP7_75t_R}}
  {{mux AO22x1_ASAP7_75t_R} {flop SDFHx1_ASAP7_75t_R}}
}
set cluster_width 0.0
set cluster_area 0.0
foreach row $cluster_rows {
  set width 0.0
  foreach cell $row {
    set master [$db findMaster [lindex $cell 1]]
    set width [expr {$width + [um [$master getWidth]]}]
    set cluster_area [expr {$cluster_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# FREE ROW SPACE
# Row pieces and the fixed cells in them (taps and end caps). A cluster takes
# two neighbouring rows and keeps clear of fixed cells and of other clusters.
set row_height 0.27
set site_width 0.054
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    dict lappend taken [format %.3f [um [$box yMin]]] [list [um [$box xMin]] [um [$box xMax]]]
  }
}
set row_index {}
foreach row $rows {
  dict lappend row_index [format %.3f [lindex $row 1]] $row
}
set row_levels [lsort -real [dict keys $row_index]]
set row_orient {}
foreach row $rows {
  dict set row_orient [format %.3f [lindex $row 1]] [lindex $row 3]
}

proc overlaps {lx ly ux} {
  global taken row_height
  foreach level [list $ly [expr {$ly + $row_height}]] {
    set key [format %.3f $level]
    if {![dict exists $taken $key]} {
      continue
    }
    foreach span [dict get $taken $key] {
      lassign $span blx bux
      if {$lx < $bux - 1e-6 && $ux > $blx + 1e-6} {
        return 1
      }
    }
  }
  return 0
}

# Nearest spot for a cluster to the point (x, y): a row pair whose pieces both
# hold the cluster's width, searched outwards from the row nearest the point.
proc find_spot {x y} {
  global row_index row_levels cluster_width row_height site_width
  set best ""
  set best_cost 1e9
  set order {}
  foreach level $row_levels {
    lappend order [list [expr {abs($level + $row_height - $y)}] $level]
  }
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry dy level
    if {$dy > $best_cost} {
      break
    }
    set upper [format %.3f [expr {$level + $row_height}]]
    if {![dict exists $row_index $upper]} {
      continue
    }
    foreach row [dict get $row_index [format %.3f $level]] {
      lassign $row lx ly ux
      foreach other [dict get $row_index $upper] {
        lassign $other olx oly oux
        set span_lx [expr {max($lx, $olx)}]
        set span_ux [expr {min($ux, $oux)}]
        if {$span_ux - $span_lx < $cluster_width + 2 * $site_width} {
          continue
        }
        set start [expr {min(max($x - $cluster_width / 2, $span_lx + $site_width), $span_ux - $cluster_width - $site_width)}]
        set start [expr {$span_lx + floor(($start - $span_lx) / $site_width) * $site_width}]
        if {hypot($start + $cluster_width / 2 - $x, $dy) >= $best_cost} {
          continue
        }
        for {set shift 0} {$shift < 400} {incr shift} {
          set found 0
          foreach direction {1 -1} {
            set cx [expr {$start + $direction * $shift * $site_width}]
            if {$cx < $span_lx || $cx + $cluster_width > $span_ux} {
              continue
            }
            if {[overlaps $cx $ly [expr {$cx + $cluster_width}]]} {
              continue
            }
            set cost [expr {hypot($cx + $cluster_width / 2 - $x, $dy)}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $cx $ly]
            }
            set found 1
            break
          }
          if {$found} {
            break
          }
        }
      }
    }
  }
  return $best
}

# CLUSTER TARGETS
# Clusters for the metal-only change sit next to the registers that it will
# touch, then on a grid over the core that keeps every point of the core
# within 30 um of a cluster.
set anchors {
  counters {u_counters?ev_*}
  verdict {u_verdict?out_* u_verdict?vrd_*}
  control {u_regs?irq_q* u_axi?rdata_q*}
}
set targets {}
dict for {name patterns} $anchors {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set root "NULL"
  foreach inst $scan_flops {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [inst_center $inst] cx cy
        set sum_x [expr {$sum_x + $cx}]
        set sum_y [expr {$sum_y + $cy}]
        incr count
        set root [clock_root [[$inst findITerm CLK] getNet]]
        break
      }
    }
  }
  if {!$count} {
    utl::error FLW 931 "no register matches the spare anchor $name ($patterns)"
  }
  lappend targets [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $root $name]
}

set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set needed [expr {int(ceil(0.02 * $cell_area / $cluster_area)) + 1}]
set pitch [expr {min(36.0, sqrt(($core_ux - $core_lx) * ($core_uy - $core_ly) / $needed))}]
for {set gy [expr {$core_ly + $pitch / 2}]} {$gy < $core_uy} {set gy [expr {$gy + $pitch}]} {
  for {set gx [expr {$core_lx + $pitch / 2}]} {$gx < $core_ux} {set gx [expr {$gx + $pitch}]} {
    lappend targets [list $gx $gy "NULL" grid]
  }
}

# CLUSTERS
proc nearest_root {x y} {
  global scan_flops
  set best "NULL"
  set best_distance 1e9
  foreach inst $scan_flops {
    lassign [inst_center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
      if {$root ne "NULL"} {
        set best_distance $distance
        set best $root
      }
    }
  }
  return $best
}

set scan_enable [[$block findBTerm scan_en] getNet]
set clusters {}
proc make_cluster {index x y root} {
  global block db cluster_rows row_height taken clusters scan_enable scan_flops
  set tie_net [odb::dbNet_create $block "spare_${index}_low"]
  set row_y $y
  foreach row $cluster_rows {
    set cx $x
    foreach cell $row {
      lassign $cell kind master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "spare_${index}_$kind"]
      $inst setOrient [dict get $::row_orient [format %.3f $row_y]]
      $inst setLocation [dbu $cx] [dbu $row_y]
      $inst setPlacementStatus FIRM
      set cx [expr {$cx + [um [$master getWidth]]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $tie_net
          }
          continue
        }
        switch -- "$kind/[$mterm getName]" {
          flop/CLK { $iterm connect $root }
          flop/SE { $iterm connect $scan_enable }
          flop/SI { }
          default { $iterm connect $tie_net }
        }
      }
      if {$kind eq "flop"} {
        lappend scan_flops $inst
      } else {
        $inst setDoNotTouch 1
      }
    }
    set row_y [expr {$row_y + $row_height}]
  }
  $tie_net setDoNotTouch 1
  foreach level [list $y [expr {$y + $row_height}]] {
    dict lappend taken [format %.3f $level] [list $x [expr {$x + $::cluster_width}]]
  }
  lappend clusters [list $x $y]
}

set index 0
foreach target $targets {
  lassign $target tx ty root kind
  set spot [find_spot $tx $ty]
  if {$spot eq ""} {
    continue
  }
  lassign $spot x y
  if {$kind eq "grid"} {
    set skip 0
    foreach cluster $clusters {
      if {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y) < $pitch / 2} {
        set skip 1
        break
      }
    }
    if {$skip} {
      continue
    }
  }
  if {$root eq "NULL"} {
    set root [nearest_root $x $y]
  }
  make_cluster $index $x $y $root
  incr index
}

# Fill in the points of the core still over 30 um from a cluster.
set reach 30.0
for {set round 0} {$round < 20} {incr round} {
  set worst ""
  set worst_distance $reach
  for {set py $core_ly} {$py <= $core_uy + 1e-6} {set py [expr {$py + 3.0}]} {
    for {set px $core_lx} {$px <= $core_ux + 1e-6} {set px [expr {$px + 3.0}]} {
      set distance 1e9
      foreach cluster $clusters {
        set distance [expr {min($distance, hypot([lindex $cluster 0] + $cluster_width / 2 - $px, [lindex $cluster 1] + $row_height - $py))}]
      }
      if {$distance > $worst_distance} {
        set worst_distance $distance
        set worst [list $px $py]
      }
    }
  }
  if {$worst eq ""} {
    break
  }
  set spot [find_spot {*}$worst]
  lassign $spot x y
  make_cluster $index $x $y [nearest_root $x $y]
  incr index
}
# Where the grid gave too little spare area, clusters go to the points
# farthest from those already placed.
while {[llength $clusters] * $cluster_area < 0.025 * $cell_area} {
  set far ""
  set far_distance 0.0
  for {set py $core_ly} {$py <= $core_uy + 1e-6} {set py [expr {$py + 6.0}]} {
    for {set px $core_lx} {$px <= $core_ux + 1e-6} {set px [expr {$px + 6.0}]} {
      set distance 1e9
      foreach cluster $clusters {
        set distance [expr {min($distance, hypot([lindex $cluster 0] + $cluster_width / 2 - $px, [lindex $cluster 1] + $row_height - $py))}]
      }
      if {$distance > $far_distance} {
        set far_distance $distance
        set far [list $px $py]
      }
    }
  }
  lassign [find_spot {*}$far] x y
  make_cluster $index $x $y [nearest_root $x $y]
  incr index
}

utl::info FLW 932 "[llength $clusters] spare clusters, [format %.1f [expr {100.0 * [llength $clusters] * $cluster_area / $cell_area}]]% of cell area"

# SCAN CHAINS
# Chains are cut by place within each clock domain: flops are split into
# vertical slabs, and each chain runs down the west half of its slab and back
# up the east half, so that it starts and ends near the scan pins on the north edge.
set domains {}
foreach inst $scan_flops {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq "NULL"} {
    utl::error FLW 933 "scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend domains [$root getName] $inst
}
set chain_limit $::env(SCAN_CHAIN_MAX)
set chain_ports $::env(SCAN_CHAINS)
set total [llength $scan_flops]
set chain_counts {}
set assigned 0
foreach domain [lsort [dict keys $domains]] {
  set count [llength [dict get $domains $domain]]
  dict set chain_counts $domain [expr {max(int(ceil(double($count) / $chain_limit)), int(floor(double($chain_ports) * $count / $total)))}]
  incr assigned [dict get $chain_counts $domain]
}
# Ports left over go to the domain with the longest chains.
while {$assigned < $chain_ports} {
  set longest ""
  set longest_length 0.0
  dict for {domain chains} $chain_counts {
    set length [expr {double([llength [dict get $domains $domain]]) / $chains}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chain_counts $longest
  incr assigned
}
if {$assigned > $chain_ports} {
  utl::error FLW 934 "$total scan flops need $assigned chains of at most $chain_limit, over the $chain_ports scan ports"
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A net that is left with no load loses its driver, and the driver's input nets are tried in turn,
# so that the port buffer and tie cell of a scan output go with it.
proc drop_unread_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_unread_drivers $input
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-10s %6s  %s" chain domain flops "first ... last"]
set chain 0
foreach domain [lsort [dict keys $domains]] {
  set flops {}
  foreach inst [dict get $domains $domain] {
    lappend flops [concat [inst_center $inst] [list $inst]]
  }
  set flops [lsort -real -index 0 $flops]
  set chains [dict get $chain_counts $domain]
  set count [llength $flops]
  for {set part 0} {$part < $chains} {incr part} {
    set slab [lrange $flops [expr {$part * $count / $chains}] [expr {($part + 1) * $count / $chains - 1}]]
    set half [expr {[llength $slab] / 2}]
    set order [concat \
      [lsort -real -decreasing -index 1 [lrange $slab 0 [expr {$half - 1}]]] \
      [lsort -real -increasing -index 1 [lrange $slab $half end]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
    }

    # The scan output is the chain's end gated by scan_en, so that it reads 0 in functional mode as the
    # text's constant does, instead of a data flop that may be unknown after reset.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $out_port connect $out_net
    drop_unread_drivers $old_net
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated_net
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    $gate setLocation [$pin_box xMin] [expr {[$core yMax] - [dbu 1.0]}]
    $gate setPlacementStatus PLACED

    # Every switching output leaves through a buffer of its own, as the flow gives the other ports.
    # The repair steps would take out a buffer put in by hand, so it is kept.
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation [$pin_box xMin] [expr {[$core yMax] - [dbu 1.0]}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    set first [lindex $order 0 2]
    set last [lindex $order end 2]
    puts $report [format "%-6d %-10s %6d  %s ... %s" $chain $domain [llength $order] [$first getName] [$last getName]]
    incr chain
  }
}
close $report
utl::info FLW 935 "$total scan flops stitched into $chain chains"

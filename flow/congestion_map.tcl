read_db $env(CONGESTION_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set out_dir $env(CONGESTION_DIR)
file mkdir $out_dir

# GLOBAL ROUTE
# A database from the global route stage holds its routes and the router's gcell grid. One from an earlier
# stage is routed here with the flow's layers and the platform's 25% adjustment.
set segment_file $out_dir/segments.txt
write_global_route_segments $segment_file
if {[file size $segment_file] == 0} {
  source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -congestion_iterations 30 -verbose
  write_global_route_segments $segment_file
}
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [file size $segment_file] == 0} {
  utl::error FLW 960 "no global route in $env(CONGESTION_DB)"
}

# TRACK COST BY NET
# A net with a non-default rule takes more than one track per gcell edge. The router's per-layer totals are
# met when that is the rule's width plus twice its spacing, in pitches and rounded up.
set layers {M2 M3 M4 M5 M6 M7}
set track_cost {}
foreach rule [$block getNonDefaultRules] {
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    set cost [expr {int(ceil(double([$layer_rule getWidth] + 2 * [$layer_rule getSpacing]) / [$layer getPitch]))}]
    dict set track_cost [$rule getName] [$layer getName] [expr {max($cost, 1)}]
  }
}
set net_cost {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [dict exists $track_cost [$rule getName]]} {
    dict set net_cost [$net getName] [dict get $track_cost [$rule getName]]
  }
}

# DEMAND
# Segments join gcell centres. A wire from gcell i to gcell j takes the edges i to j-1, which the grid keeps
# on the lower or left gcell. An edge counts once for each net, however many of its segments cross it.
array set demand {}
set net_edges {}
set costs {}
set stream [open $segment_file]
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 1} {
    switch -- [lindex $words 0] {
      ( {
        set net_edges {}
      }
      ) {
        dict for {edge unused} $net_edges {
          lassign $edge layer_name column row
          set cost 1
          if {[dict exists $costs $layer_name]} {
            set cost [dict get $costs $layer_name]
          }
          incr demand($layer_name,$column,$row) $cost
        }
      }
      default {
        set costs {}
        if {[dict exists $net_cost [lindex $words 0]]} {
          set costs [dict get $net_cost [lindex $words 0]]
        }
      }
    }
    continue
  }
  lassign $words x1 y1 layer1 x2 y2 layer2
  if {$layer1 ne $layer2} {
    continue
  }
  set column1 [$grid getXIdx $x1]
  set column2 [$grid getXIdx $x2]
  set row1 [$grid getYIdx $y1]
  set row2 [$grid getYIdx $y2]
  if {$row1 == $row2} {
    for {set column [expr {min($column1, $column2)}]} {$column < max($column1, $column2)} {incr column} {
      dict set net_edges [list $layer1 $column $row1] 1
    }
  } else {
    for {set row [expr {min($row1, $row2)}]} {$row < max($row1, $row2)} {incr row} {
      dict set net_edges [list $layer1 $column1 $row] 1
    }
  }
}
close $stream

# GCELL TABLE
# The grid's capacity is every track of the gcell, and its usage counts the tracks that obstructions and the
# layer adjustment take away besides the routed wires. The capacity written here is what is left after the
# first two, as in the router's own report. The last column of a horizontal layer, and the last row of a
# vertical one, hold no edge.
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
lappend lines_x [[$block getDieArea] xMax]
lappend lines_y [[$block getDieArea] yMax]
set columns [expr {[llength $lines_x] - 1}]
set rows [expr {[llength $lines_y] - 1}]
set table [open $out_dir/gcells.csv w]
puts $table "layer,column,row,x_min,y_min,x_max,y_max,tracks,capacity,demand"
set short_edges 0
foreach layer_name $layers {
  set layer [$tech findLayer $layer_name]
  set last_column [expr {$columns - ([$layer getDirection] eq "HORIZONTAL" ? 1 : 0)}]
  set last_row [expr {$rows - ([$layer getDirection] eq "VERTICAL" ? 1 : 0)}]
  set layer_capacity 0
  set layer_demand 0
  for {set column 0} {$column < $last_column} {incr column} {
    set x_min [expr {double([lindex $lines_x $column]) / $dbu}]
    set x_max [expr {double([lindex $lines_x $column+1]) / $dbu}]
    for {set row 0} {$row < $last_row} {incr row} {
      set tracks [expr {int([$grid getCapacity $layer $column $row])}]
      set usage [expr {int([$grid getUsage $layer $column $row])}]
      set routed 0
      if {[info exists demand($layer_name,$column,$row)]} {
        set routed $demand($layer_name,$column,$row)
      }
      set capacity [expr {$tracks - $usage + $routed}]
      if {$capacity > $tracks} {
        incr short_edges
      }
      incr layer_capacity $capacity
      incr layer_demand $routed
      puts $table [format "%s,%d,%d,%.3f,%.3f,%.3f,%.3f,%d,%d,%d" $layer_name $column $row $x_min \
        [expr {double([lindex $lines_y $row]) / $dbu}] $x_max [expr {double([lindex $lines_y $row+1]) / $dbu}] \
        $tracks $capacity $routed]
    }
  }
  puts [format "congestion map %s: capacity %d, demand %d, usage %.2f%%" $layer_name $layer_capacity $layer_demand \
    [expr {$layer_capacity > 0 ? 100.0 * $layer_demand / $layer_capacity : 0.0}]]
}
close $table

# More routed tracks than the grid's usage would mean that the track cost above is wrong.
if {$short_edges > 0} {
  utl::error FLW 961 "$short_edges gcell edges carry more routed tracks than the router counts"
}

# FLOORPLAN
# Die, core, and macros under the names of the layout picture
set plan [open $out_dir/floorplan.csv w]
puts $plan "kind,name,x_min,y_min,x_max,y_max"
proc write_box {stream kind name box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $stream [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $name [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
write_box $plan die die [$block getDieArea]
write_box $plan core core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_dp\.} $name]} {
    set name DP
  } elseif {[regexp {^u_level(\d)\.memory\.u_node_ram} $name -> level]} {
    set name "L$level"
  } elseif {[regexp {^u_level(\d)\.memory\.u_base_ram} $name -> level]} {
    set name "L${level}_base"
  } elseif {[regexp {^u_leaf\.(?:\w+\.)?u_bank(\d)} $name -> bank]} {
    set name "leaf_$bank"
  } elseif {[regexp {^u_set\.u_bank(\d)} $name -> bank]} {
    set name "set_$bank"
  }
  write_box $plan macro $name [$inst getBBox]
  incr macros
}
close $plan
if {$macros == 0} {
  utl::error FLW 962 "no macros in $env(CONGESTION_DB)"
}
puts "congestion map: $columns x $rows gcells, $macros macros, $out_dir/gcells.csv"

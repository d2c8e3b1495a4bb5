set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# MACRO COLUMNS
# West to east, macros north to south, and the side that the pins face.
# Patterns accept any hierarchy separator and any generate block on the way.
set columns {
  {east {u_dp?*u_macro}}
  {west {u_level1?*u_node_ram?u_macro u_level1?*u_base_ram?u_macro}}
  {east {u_level2?*u_node_ram?u_macro u_level2?*u_base_ram?u_macro}}
  {west {u_level3?*u_node_ram?u_macro u_level3?*u_base_ram?u_macro}}
  {east {u_level4?*u_node_ram?u_macro u_level4?*u_base_ram?u_macro}}
  {west {u_level5?*u_node_ram?u_macro u_level6?*u_node_ram?u_macro u_level7?*u_node_ram?u_macro}}
  {east {u_level8?*u_node_ram?u_macro u_level9?*u_node_ram?u_macro u_leaf?*u_bank0?u_macro u_leaf?*u_bank1?u_macro}}
  {west {u_leaf?*u_bank2?u_macro u_leaf?*u_bank3?u_macro u_set?*u_bank0?u_macro u_set?*u_bank1?u_macro}}
}

# Channels A to D lie east of columns 1, 3, 5 and 7. C and D take the
# 64x256 pin edges and get the larger share.
set channel_after {0 A 2 B 4 C 6 D}
set channel_weight {A 1.0 B 1.0 C 1.4 D 1.4}

set halo 2.0

# Columns that stand back to back, with no pins between them, keep a gap just
# under two halos, so that no sliver of rows is left between them. Columns 6
# and 7 keep a strip of rows between their halos for the spare clusters.
set back_gap 3.888
set spare_strip 3.456
set seam_gap [expr {2 * $halo + $spare_strip}]

# Macro corners stay on a grid that rows, sites and M4 and M5 tracks share.
set step_x 0.432
set step_y 2.16
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# COLUMN WIDTHS
set placed 0
set column_widths {}
set column_insts {}
foreach column $columns {
  set insts {}
  set width 0.0
  foreach pattern [lindex $column 1] {
    set inst [find_macro $pattern]
    lappend insts $inst
    set width [expr {max($width, double([[$inst getMaster] getWidth]) / $dbu)}]
  }
  lappend column_widths $width
  lappend column_insts $insts
  incr placed [llength $insts]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr macro_count
  }
}
if {$placed != $macro_count} {
  utl::error FLW 902 "the column table holds $placed macros, the design $macro_count"
}

# CHANNEL WIDTHS
set fixed_width [expr {2 * $back_gap + $seam_gap}]
foreach width $column_widths {
  set fixed_width [expr {$fixed_width + $width}]
}
set free_width [expr {$core_ux - $core_lx - $fixed_width}]
set weight_sum 0.0
dict for {name weight} $channel_weight {
  set weight_sum [expr {$weight_sum + $weight}]
}
if {$free_width < 8 * $halo} {
  utl::error FLW 903 "the core leaves [format %.1f $free_width] um for four channels"
}

# COLUMN PLACES
set x $core_lx
for {set index 0} {$index < [llength $columns]} {incr index} {
  set side [lindex $columns $index 0]
  set width [lindex $column_widths $index]
  if {$index == [llength $columns] - 1} {
    set x [snap_down [expr {$core_ux - $width}] $step_x]
  }
  set column_x($index) $x

  # stack from the north edge; a column that would leave under 14 um of rows
  # below it spreads over the whole height, so no thin strip is cut off
  set insts [lindex $column_insts $index]
  set stack_height 0.0
  foreach inst $insts {
    set stack_height [expr {$stack_height + double([[$inst getMaster] getHeight]) / $dbu}]
  }
  set spread [expr {$core_uy - $core_ly - $stack_height - $halo < 14.0}]
  set gap 0.0
  if {$spread && [llength $insts] > 1} {
    set gap [expr {($core_uy - $core_ly - $stack_height) / ([llength $insts] - 1)}]
  }
  set top $core_uy
  set count 0
  foreach inst $insts {
    set master [$inst getMaster]
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
    incr count
    if {$spread && $count == [llength $insts]} {
      set y $core_ly
    } elseif {$spread && $count > 1} {
      set y [expr {round(($top - $macro_height) / $step_y) * $step_y}]
    } else {
      set y [snap_down [expr {$top - $macro_height}] $step_y]
    }

    # pins sit on the west edge in R0; MY turns them east
    if {$side eq "east"} {
      set orient MY
      set macro_x [snap_down [expr {$x + $width - $macro_width}] $step_x]
    } else {
      set orient R0
      set macro_x $x
    }
    place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set top [expr {$top - $macro_height - $gap}]
    if {!$spread} {
      set top $y
    }
  }

  set x [expr {$x + $width}]
  if {[dict exists $channel_after $index]} {
    set name [dict get $channel_after $index]
    set x [snap_down [expr {$x + $free_width * [dict get $channel_weight $name] / $weight_sum}] $step_x]
  } elseif {$index == 5} {
    set x [snap_down [expr {$x + $seam_gap}] $step_x]
    set strip_lx [expr {$x - $halo - $spare_strip}]
    set strip_ux [expr {$x - $halo}]
  } else {
    set x [snap_down [expr {$x + $back_gap}] $step_x]
  }
}

# SPARE STRIP
# Ordinary cells stay out of the strip between columns 6 and 7 until the
# spare clusters are placed there after global placement.
set strip_ly [expr {$core_ly}]
set strip_uy [expr {$core_uy}]
set blockage [odb::dbBlockage_create $block \
  [expr {round($strip_lx * $dbu)}] [expr {round($strip_ly * $dbu)}] \
  [expr {round($strip_ux * $dbu)}] [expr {round($strip_uy * $dbu)}]]
$blockage setSoft 0

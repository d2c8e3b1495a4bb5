set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# COLUMN TABLE
# The floorplan's column table (flow/columns.tcl for A0) is given by MACRO_COLUMNS.
source $::env(MACRO_COLUMNS)

set halo 2.0

# Columns that stand back to back, with no pins between them, keep a gap just
# under two halos, so that no sliver of rows is left between them. A seam keeps
# a strip of rows between the halos for the spare clusters. The two macros of a
# pair stand back to back in the same way.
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

proc um_of {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# COLUMN WIDTHS
# An entry is one macro, or a pair side by side; a stack entry's height is its
# tallest macro's.
set placed 0
set column_widths {}
set column_entries {}
foreach column $columns {
  set entries {}
  set width 0.0
  foreach patterns [lindex $column 2] {
    set insts [lmap pattern $patterns {find_macro $pattern}]
    set entry_width 0.0
    set entry_height 0.0
    foreach inst $insts {
      set entry_width [expr {$entry_width + [um_of [[$inst getMaster] getWidth]]}]
      set entry_height [expr {max($entry_height, [um_of [[$inst getMaster] getHeight]])}]
    }
    if {[llength $insts] == 2} {
      set entry_width [expr {$entry_width + $back_gap}]
    } elseif {[llength $insts] != 1} {
      utl::error FLW 904 "a column entry holds [llength $insts] macros: $patterns"
    }
    lappend entries [list $insts $entry_height]
    set width [expr {max($width, $entry_width)}]
    incr placed [llength $insts]
  }
  lappend column_widths $width
  lappend column_entries $entries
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
if {[llength $column_gaps] != [llength $columns] - 1} {
  utl::error FLW 905 "[llength $columns] columns need [expr {[llength $columns] - 1}] gaps, the table gives [llength $column_gaps]"
}

# CHANNEL WIDTHS
set fixed_width 0.0
foreach gap $column_gaps {
  if {$gap eq "back"} {
    set fixed_width [expr {$fixed_width + $back_gap}]
  } elseif {$gap eq "seam"} {
    set fixed_width [expr {$fixed_width + $seam_gap}]
  } elseif {![dict exists $channel_weight $gap]} {
    utl::error FLW 906 "gap $gap is no channel of the table"
  }
}
foreach width $column_widths {
  set fixed_width [expr {$fixed_width + $width}]
}
set free_width [expr {$core_ux - $core_lx - $fixed_width}]
set weight_sum 0.0
dict for {name weight} $channel_weight {
  set weight_sum [expr {$weight_sum + $weight}]
}
if {$free_width < 2 * $halo * [dict size $channel_weight]} {
  utl::error FLW 903 "the core leaves [format %.1f $free_width] um for [dict size $channel_weight] channels"
}

# COLUMN PLACES
set strips {}
set x $core_lx
for {set index 0} {$index < [llength $columns]} {incr index} {
  lassign [lindex $columns $index] side start
  set width [lindex $column_widths $index]
  if {$index == [llength $columns] - 1} {
    set x [snap_down [expr {$core_ux - $width}] $step_x]
  }

  # stack from the north edge, or from below it by the table's offset; a
  # column that would leave under 14 um of rows below it spreads over the
  # whole height, so no thin strip is cut off
  set entries [lindex $column_entries $index]
  set stack_height 0.0
  foreach entry $entries {
    set stack_height [expr {$stack_height + [lindex $entry 1]}]
  }
  set top $core_uy
  if {$start ne "north"} {
    set top [expr {$core_uy - round($start / $step_y) * $step_y}]
  }
  set spread [expr {$start eq "north" && $core_uy - $core_ly - $stack_height - $halo < 14.0}]
  if {$top - $stack_height < $core_ly - 1e-6} {
    utl::error FLW 907 "column [expr {$index + 1}] needs [format %.1f $stack_height] um below [format %.1f $top]"
  }
  set gap 0.0
  if {$spread && [llength $entries] > 1} {
    set gap [expr {($core_uy - $core_ly - $stack_height) / ([llength $entries] - 1)}]
  }
  set count 0
  foreach entry $entries {
    lassign $entry insts entry_height
    incr count
    if {$spread && $count == [llength $entries]} {
      set y $core_ly
    } elseif {$spread && $count > 1} {
      set y [expr {round(($top - $entry_height) / $step_y) * $step_y}]
    } else {
      set y [snap_down [expr {$top - $entry_height}] $step_y]
    }

    # pins sit on the west edge in R0; MY turns them east. A pair turns its
    # pins outwards.
    set sides [expr {[llength $insts] == 2 ? {west east} : [list $side]}]
    foreach inst $insts inst_side $sides {
      set master [$inst getMaster]
      set macro_width [um_of [$master getWidth]]
      set macro_height [um_of [$master getHeight]]
      if {$inst_side eq "east"} {
        set orient MY
        set macro_x [snap_down [expr {$x + $width - $macro_width}] $step_x]
      } else {
        set orient R0
        set macro_x $x
      }
      place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
    }
    set top [expr {$top - $entry_height - $gap}]
    if {!$spread} {
      set top $y
    }
  }

  set x [expr {$x + $width}]
  if {$index == [llength $columns] - 1} {
    break
  }
  set gap_kind [lindex $column_gaps $index]
  if {$gap_kind eq "back"} {
    set x [snap_down [expr {$x + $back_gap}] $step_x]
  } elseif {$gap_kind eq "seam"} {
    set x [snap_down [expr {$x + $seam_gap}] $step_x]
    lappend strips [list [expr {$x - $halo - $spare_strip}] [expr {$x - $halo}]]
  } else {
    set x [snap_down [expr {$x + $free_width * [dict get $channel_weight $gap_kind] / $weight_sum}] $step_x]
  }
}

# SPARE STRIPS
# Ordinary cells stay out of the strip of each seam until the spare clusters
# are placed there after global placement.
foreach strip $strips {
  lassign $strip strip_lx strip_ux
  set blockage [odb::dbBlockage_create $block \
    [expr {round($strip_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
    [expr {round($strip_ux * $dbu)}] [expr {round($core_uy * $dbu)}]]
  $blockage setSoft 0
}

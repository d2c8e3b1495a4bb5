# Where a core strap ends under a strap of an SRAM grid, both grids lay a via
# array at the same crossing, and the cuts of the inner copy break the cut
# spacing. A via that lies wholly inside another via of the same net and
# layers is removed.
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set vias {}
  set widest {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      dict lappend vias $layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
      set width [expr {[$box xMax] - [$box xMin]}]
      if {![dict exists $widest $layers] || $width > [dict get $widest $layers]} {
        dict set widest $layers $width
      }
    }
  }

  # Sorted by left edge, an enclosing via starts at most one via width to the left.
  dict for {layers boxes} $vias {
    set boxes [lsort -integer -index 0 $boxes]
    set count [llength $boxes]
    set reach [dict get $widest $layers]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] lx ly ux uy box
      set area [expr {($ux - $lx) * ($uy - $ly)}]
      set j [expr {$i + 1}]
      while {$j < $count && [lindex $boxes $j 0] == $lx} {
        incr j
      }
      for {incr j -1} {$j >= 0} {incr j -1} {
        lassign [lindex $boxes $j] olx oly oux ouy
        if {$olx < $lx - $reach} {
          break
        }
        if {$j != $i && $oly <= $ly && $oux >= $ux && $ouy >= $uy && ($oux - $olx) * ($ouy - $oly) > $area} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
utl::info FLW 951 "$removed supply vias inside other vias removed"

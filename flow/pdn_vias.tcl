# Where a core strap ends under an M7 strap at the edge of an SRAM grid, both
# grids lay a via array at the same crossing, and the cuts of the inner copy
# break the cut spacing. A via that lies wholly inside another via of the same
# net and layers is removed.
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set vias {}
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
    }
  }
  dict for {layers boxes} $vias {
    set boxes [lsort -integer -index 0 $boxes]
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] lx ly ux uy box
      for {set j 0} {$j < $count} {incr j} {
        if {$i == $j} {
          continue
        }
        lassign [lindex $boxes $j] olx oly oux ouy
        if {$olx > $lx} {
          break
        }
        if {$olx <= $lx && $oly <= $ly && $oux >= $ux && $ouy >= $uy && ($oux - $olx) * ($ouy - $oly) > ($ux - $lx) * ($uy - $ly)} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
utl::info FLW 951 "$removed supply vias inside other vias removed"

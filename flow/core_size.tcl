read_db 1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# SYNTHESIZED AREA
set macro_area 0.0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFFHQNx1_* [$master getName]]} {
      incr flops
    }
  }
}

# SCAN AND SPARES
# Each DFFHQNx1 becomes an SDFHx1 after the floorplan, and the spare clusters
# take a little over the 2% that the specification asks for.
set db [ord::get_db]
set scan_growth [expr {[master_area [$db findMaster SDFHx1_ASAP7_75t_L]] - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_L]]}]
set scan_area [expr {$flops * $scan_growth}]
set spare_area [expr {0.025 * ($cell_area + $scan_area)}]

# TAPS
# One tap every 25 um in each row piece, plus two end caps a piece; about
# six pieces a row once the macro columns have cut the rows.
set tap_area_each [master_area [$db findMaster TAPCELL_ASAP7_75t_L]]
set utilization [expr {$env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $env(CORE_ASPECT)
set tap_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set total [expr {$macro_area + $cell_area + $scan_area + $spare_area + $tap_area}]
  set core [expr {$total / $utilization}]
  set height [expr {sqrt($core / $aspect)}]
  set width [expr {$aspect * $height}]
  set rows [expr {$height / 0.27}]
  set tap_area [expr {$rows * ($width / 25.0 + 12) * $tap_area_each}]
}

# The core edges fall on a 2.16 um grid, the common step of the rows (0.27)
# and of the M4 tracks (0.048), so that macros flush with the core stay on both.
set step 2.16
if {[info exists env(CORE_SIZE)] && $env(CORE_SIZE) ne ""} {
  lassign $env(CORE_SIZE) width height
}
set width [expr {round($width / $step) * $step}]
set height [expr {round($height / $step) * $step}]
set margin $step

set out [open core_area.mk w]
puts $out "export CORE_AREA = $margin $margin [format %.3f [expr {$margin + $width}]] [format %.3f [expr {$margin + $height}]]"
puts $out "export DIE_AREA = 0 0 [format %.3f [expr {2 * $margin + $width}]] [format %.3f [expr {2 * $margin + $height}]]"
close $out

puts [format "macro area      %10.1f um2" $macro_area]
puts [format "cell area       %10.1f um2" $cell_area]
puts [format "scan growth     %10.1f um2 (%d flops)" $scan_area $flops]
puts [format "spare clusters  %10.1f um2" $spare_area]
puts [format "taps            %10.1f um2" $tap_area]
puts [format "core            %10.2f x %.2f um at %.0f%%" $width $height [expr {100 * $utilization}]]

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach master {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256 fakeram_256x64} {
  read_liberty $lib_dir/$master.lib
}
read_db 3_place.odb
read_sdc 3_place.sdc
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# AREA AND THRESHOLDS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "core          %.2f x %.2f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "cells         %d (taps aside)" $cells]
puts [format "cell area     %.1f um2 (taps included)" $cell_area]
puts [format "macro area    %.1f um2" $macro_area]
puts [format "utilization   %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "SLVT share    %.1f%%" [expr {100.0 * $slvt / $cells}]]

# SLACK BY CLOCK
foreach clock {clk_core clk_ctrl} {
  foreach delay {max min} {
    set worst 1e30
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    puts [format "%-9s %-5s WNS %8.1f ps  TNS %10.1f ps" $clock [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total]
  }
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -path_group clk_core -fields {fanout cap slew} -digits 1
report_checks -path_delay max -path_group clk_ctrl -fields {fanout cap slew} -digits 1

# ROUTABILITY
# A trial global route of the placed design; soft blockages at the channel
# mouths are added only if this shows overflow.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose

# LIBRARIES
# Slow corner for setup, fast corner for hold; the SRAMs have one view for both.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners SS FF
foreach {corner tag} {SS SS FF FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$stamp.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256 fakeram_256x64} {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# DESIGN
set stage $env(REPORT_STAGE)
read_db $stage.odb
read_sdc $env(REPORT_SDC)
set_propagated_clock [all_clocks]
set rules $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
# A layout with its own per-layer values for global route's estimate gives them as LAYER_PARASITICS_FILE.
if {[info exists env(LAYER_PARASITICS_FILE)] && $env(LAYER_PARASITICS_FILE) ne ""} {
  source $env(LAYER_PARASITICS_FILE)
}
switch $env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $rules
    write_spef $stage.spef
    read_spef $stage.spef
  }
}

# AREA AND THRESHOLDS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    set physical_area [expr {$physical_area + $area}]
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
puts [format "cells         %d (taps and fill aside)" $cells]
puts [format "cell area     %.1f um2 (taps included)" $cell_area]
puts [format "fill area     %.1f um2" $physical_area]
puts [format "utilization   %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "SLVT share    %.1f%%" [expr {100.0 * $slvt / $cells}]]
puts [format "hold buffers  %d, %.1f um2" $hold_buffers $hold_area]

# SLACK BY CLOCK
# Setup at the slow corner, hold at the fast one.
proc slack_summary {group delay corner} {
  set worst 1e30
  set total 0.0
  foreach path [find_timing_paths -path_group $group -path_delay $delay -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}
foreach clock {clk_core clk_ctrl} {
  lassign [slack_summary $clock max SS] worst total
  puts [format "%-9s setup SS WNS %8.1f ps  TNS %10.1f ps" $clock $worst $total]
  lassign [slack_summary $clock min FF] worst total
  puts [format "%-9s hold  FF WNS %8.1f ps  TNS %10.1f ps" $clock $worst $total]
}

# METAL-ONLY CHANGE
# The D inputs that the A1 change reaches through spare gates keep 300 ps.
foreach pattern {u_verdict.out_pass*/D u_regs.irq_q*/D u_axi.rdata_q*/D} {
  set worst 1e30
  set worst_pin ""
  foreach path [find_timing_paths -to [get_pins $pattern] -path_delay max -scenes SS \
      -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_property $path slack] < $worst} {
      set worst [get_property $path slack]
      set worst_pin [get_full_name [get_property $path endpoint]]
    }
  }
  puts [format "A1 endpoint   %-22s setup SS %8.1f ps at %s" $pattern $worst $worst_pin]
}

report_checks -path_delay max -scenes SS -group_path_count 5 -format end
report_checks -path_delay min -scenes FF -group_path_count 5 -format end
report_checks -path_delay max -scenes SS -path_group clk_core -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes SS -path_group clk_ctrl -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes FF -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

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
  # LIBRARIES AT SS
  set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  }
  foreach master {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
    read_liberty $lib_dir/$master.lib
  }
  read_db $env(FINAL_DB)
  read_sdc $env(FINAL_SDC)
  if {[info exists env(FINAL_SPEF)] && $env(FINAL_SPEF) ne ""} {
    read_spef $env(FINAL_SPEF)
  } else {
    source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }
  if {[info exists env(FINAL_EDIT)] && $env(FINAL_EDIT) ne ""} {
    source $env(FINAL_EDIT)
  }

  # CELLS, AREA AND THRESHOLDS
  # Physical-only cells (taps, end caps, fill and decaps) are not counted as cells.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set slvt 0
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK" || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    fail "no standard cells found"
  }
  set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
  if {$slvt_share > 32.0} {
    fail [format "SLVT %.1f%% of %d cells, over 32%%" $slvt_share $cells]
  } else {
    pass [format "SLVT %.1f%% of %d cells" $slvt_share $cells]
  }
  pass [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used_area / $core_area}]]

  # SETUP KEPT FOR THE METAL-ONLY CHANGE
  # The A1 change puts up to two spare gates ahead of these D inputs, which costs up to 300 ps at SS.
  foreach {label pattern} {
    "vrd_pass register" u_verdict*pass*
    "interrupt register" u_regs*irq_q*
    "read-data register" u_axi*rdata_q*
  } {
    set pins {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name == D"]
      }
    }
    if {![llength $pins]} {
      fail "no register matches $pattern ($label)"
      continue
    }
    set worst 1e9
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        fail "[get_full_name $pin] has no setup path"
        continue
      }
      set worst [expr {min($worst, $slack)}]
    }
    if {$worst < 300.0} {
      fail [format "%s: setup slack %.1f ps at SS, under the 300 ps kept for A1" $label $worst]
    } else {
      pass [format "%s: setup slack %.1f ps at SS (%d registers)" $label $worst [llength $pins]]
    }
  }
} message]} {
  fail "check stopped: $message"
}

if {$failures} {
  puts "FINAL CHECK FAILED ($failures)"
  exit 1
}
puts "FINAL CHECK PASSED"

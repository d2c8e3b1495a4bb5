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
  foreach master {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256 fakeram_256x64} {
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

  # SPARE CLUSTERS
  # Measured on the routed layout. A spare is in use once its output drives a load; the inputs of every other
  # spare stay on its cluster's tie net, and each spare flop stays on a clock leaf and on a scan chain.
  set cell_area 0.0
  set clusters {}
  set spare_area 0.0
  set flop_place {}
  set in_use 0
  set used_clusters {}
  set free_kinds {}
  set expected {nand2 NAND2x1 nor2 NOR2x1 inv INVx1 aoi21 AOI21x1 xor2 XOR2x1 mux AO22x1 flop SDFHx1 tie TIELOx1}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK" || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index kind]} {
      continue
    }
    set spare_area [expr {$spare_area + $area}]
    dict lappend clusters $index $kind
    if {![dict exists $expected $kind] || ![string match "[dict get $expected $kind]_*" [$master getName]]} {
      fail "[$inst getName] is a [$master getName]"
    }
    set tie_net "spare_${index}_low"
    set output_loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            incr output_loads
          }
        }
        incr output_loads [llength [[$iterm getNet] getBTerms]]
      }
    }
    if {$kind eq "tie"} {
      continue
    }
    if {$kind eq "flop"} {
      set box [$inst getBBox]
      dict set flop_place $index [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      set clock_net [[$inst findITerm CLK] getNet]
      set driver ""
      if {$clock_net ne "NULL"} {
        foreach other [$clock_net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
      if {$clock_net eq "NULL" || [$clock_net getSigType] ne "CLOCK" || $driver eq ""
          || ![string match BUF* [[$driver getMaster] getName]]} {
        fail "[$inst getName] is not on a clock leaf"
      }
      foreach pin {SI SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] eq $tie_net} {
          fail "[$inst getName]/$pin is not on a scan chain"
        }
      }
      set data_net [[$inst findITerm D] getNet]
      if {$output_loads == 0} {
        fail "[$inst getName]/QN drives no chain"
      }
      if {$data_net ne "NULL" && [$data_net getName] ne $tie_net} {
        incr in_use
        dict set used_clusters $index 1
      } else {
        dict incr free_kinds flop
      }
      continue
    }
    set tied 0
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $tie_net} {
          incr tied
        }
      }
    }
    if {$output_loads == 0 && $tied != $inputs} {
      fail "[$inst getName] is unused but [expr {$inputs - $tied}] of its $inputs inputs are not tied"
    } elseif {$output_loads == 0} {
      dict incr free_kinds $kind
    } else {
      incr in_use
      dict set used_clusters $index 1
      if {$tied} {
        fail "[$inst getName] is in use with $tied inputs still tied"
      }
    }
  }
  set share [expr {100.0 * $spare_area / max($cell_area, 1e-9)}]
  if {$share < 2.0} {
    fail [format "spare clusters hold %.2f%% of cell area" $share]
  } else {
    pass [format "%d spare clusters, %.2f%% of cell area, %d spares in use" [dict size $clusters] $share $in_use]
  }
  set left {}
  foreach kind {nand2 nor2 inv aoi21 xor2 mux flop} {
    lappend left "$kind [expr {[dict exists $free_kinds $kind] ? [dict get $free_kinds $kind] : 0}]"
  }
  puts "note: spares left [join $left {, }]; [expr {[dict size $clusters] - [dict size $used_clusters]}] clusters untouched"
  set complete 0
  dict for {index kinds} $clusters {
    set missing {}
    foreach kind {nand2 nor2 inv aoi21 xor2 mux flop tie} {
      if {$kind ni $kinds} {
        lappend missing $kind
      }
    }
    if {[llength $missing]} {
      fail "spare cluster $index lacks [join $missing {, }]"
    } else {
      incr complete
    }
  }
  pass "$complete clusters hold NAND2, NOR2, INV, AOI21, XOR2, AO22, a scan flop and a tie cell"
  set farthest 0.0
  set far_point {}
  set step [expr {2.0 * $dbu}]
  for {set py [$core yMin]} {$py <= [$core yMax]} {set py [expr {$py + $step}]} {
    for {set px [$core xMin]} {$px <= [$core xMax]} {set px [expr {$px + $step}]} {
      set nearest 1e9
      dict for {index place} $flop_place {
        set nearest [expr {min($nearest, hypot([lindex $place 0] - $px / $dbu, [lindex $place 1] - $py / $dbu))}]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set far_point [format "(%.0f, %.0f)" [expr {$px / $dbu}] [expr {$py / $dbu}]]
      }
    }
  }
  if {![dict size $flop_place]} {
    fail "no spare flops"
  } elseif {$farthest > 30.0} {
    fail [format "core point %s lies %.1f um from the nearest spare cluster" $far_point $farthest]
  } else {
    pass [format "every core point within %.1f um of a spare cluster (farthest %s)" $farthest $far_point]
  }

  # SETUP KEPT FOR THE METAL-ONLY CHANGE
  # The A1 change puts up to two spare gates ahead of these D inputs, which costs up to 300 ps at SS.
  # FINAL_ECO_MARGIN=0 leaves this out, for a layout that already holds the A1 function.
  set eco_margin 300.0
  if {[info exists env(FINAL_ECO_MARGIN)] && $env(FINAL_ECO_MARGIN) ne ""} {
    set eco_margin $env(FINAL_ECO_MARGIN)
  }
  set eco_targets {
    "vrd_pass register" u_verdict*pass*
    "interrupt register" u_regs*irq_q*
    "read-data register" u_axi*rdata_q*
  }
  if {$eco_margin == 0} {
    puts "note: the setup kept for the A1 change is not checked on this layout"
    set eco_targets {}
  }
  foreach {label pattern} $eco_targets {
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
    if {$worst < $eco_margin} {
      fail [format "%s: setup slack %.1f ps at SS, under the %.0f ps kept for A1" $label $worst $eco_margin]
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

proc fail {reason} {
  puts "ERROR clock segments: $reason"
  exit 1
}

# INPUTS
foreach name {SEGMENTS_DEF SEGMENTS_SDC SEGMENTS_SPEF SEGMENTS_TABLE} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "missing input $name"
  }
}
foreach name {SEGMENTS_DEF SEGMENTS_SDC SEGMENTS_SPEF} {
  if {![file readable $env($name)]} {
    fail "missing input $env($name)"
  }
}
set clock_name clk_core
if {[info exists env(SEGMENTS_CLOCK)] && $env(SEGMENTS_CLOCK) ne ""} {
  set clock_name $env(SEGMENTS_CLOCK)
}

# LIBRARIES
# Slow corner alone, as the insertion limit is read there.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sram_masters {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256 fakeram_256x64}
foreach vt {LVT RVT SLVT} {
  foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_$stamp.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# DESIGN
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $lef_dir/$master.lef
}
read_def $env(SEGMENTS_DEF)
set ::clock_tree_built 1
read_sdc $env(SEGMENTS_SDC)
set_propagated_clock [all_clocks]
read_spef $env(SEGMENTS_SPEF)
set block [ord::get_db_block]
if {[llength [get_clocks -quiet $clock_name]] != 1} {
  fail "no clock $clock_name"
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# LATEST FLIP-FLOP
# The flip-flop clock pin of the clock with the latest rising arrival at SS, the late derate included. Macros
# and clock gates are left out. SEGMENTS_REGISTER names another flip-flop instead.
set latest ""
set latest_arrival -1e9
if {[info exists env(SEGMENTS_REGISTER)] && $env(SEGMENTS_REGISTER) ne ""} {
  set cells [get_cells -quiet $env(SEGMENTS_REGISTER)]
  if {[llength $cells] != 1} {
    fail "no single register $env(SEGMENTS_REGISTER)"
  }
  set latest [get_pins -of_objects $cells -filter "name == CLK"]
  if {[llength $latest] != 1} {
    fail "$env(SEGMENTS_REGISTER) has no clock pin"
  }
  set latest_arrival [late_arrival $latest]
} else {
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival > $latest_arrival} {
      set latest $pin
      set latest_arrival $arrival
    }
  }
  if {$latest eq ""} {
    fail "no flip-flop on $clock_name"
  }
}

# CLOCK PATH
# From the flip-flop back to the port, one driving cell at a time, through buffers, inverters and clock gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set flop [sta::sta_to_db_inst [$latest instance]]
if {$flop eq "" || $flop eq "NULL"} {
  fail "[get_full_name $latest] is not in the layout"
}
set net [[$flop findITerm CLK] getNet]
set chain {}
for {set depth 0} {$depth < 40} {incr depth} {
  if {$net eq "NULL"} {
    fail "the clock path of [$flop getName] is open"
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port ne ""} {
    break
  }
  set output [driver_of $net]
  if {$output eq ""} {
    fail "net [$net getName] on the clock path has no driver"
  }
  set inst [$output getInst]
  set input "NULL"
  foreach pin_name {A CLK} {
    if {[$inst findITerm $pin_name] ne "NULL"} {
      set input [$inst findITerm $pin_name]
      break
    }
  }
  if {$input eq "NULL"} {
    fail "no clock input on [$inst getName]"
  }
  set chain [linsert $chain 0 [list [$inst getName] [[$inst getMaster] getName] [[$input getMTerm] getName] \
    [[$output getMTerm] getName]]]
  set net [$input getNet]
}
if {$port ne $clock_name} {
  fail "[$flop getName] reaches port $port, not $clock_name"
}
if {[llength $chain] < 2} {
  fail "fewer than two cells between $clock_name and [$flop getName]"
}

# SEGMENTS
# The leaf buffer drives the flip-flop and the tap buffer drives the leaf buffer. The tap segment runs from the
# tap buffer's input to the leaf buffer's input, so it holds the tap buffer and its wire; the leaf segment
# holds the leaf buffer and the wire to the clock pin.
proc pin_of {inst pin} {
  set pins [get_pins -of_objects [get_cells $inst] -filter "name == $pin"]
  if {[llength $pins] != 1} {
    fail "no pin $pin on $inst"
  }
  return $pins
}
lassign [lindex $chain end-1] tap_name tap_master tap_input
lassign [lindex $chain end] leaf_name leaf_master leaf_input
set at_tap [late_arrival [pin_of $tap_name $tap_input]]
set at_leaf [late_arrival [pin_of $leaf_name $leaf_input]]

set table [open $env(SEGMENTS_TABLE) w]
proc out {line} {
  puts $::table $line
  puts $line
}
out "Insertion of $clock_name to [get_full_name $latest] at SS, late derate included ([llength $chain] cells)"
out [format "%-52s %10s" "segment" "ps"]
out [format "%-52s %10.1f" "port, trunk and distribution to the tap buffer's input" $at_tap]
out [format "%-52s %10.1f" "tap buffer and its wire ($tap_master)" [expr {$at_leaf - $at_tap}]]
out [format "%-52s %10.1f" "leaf buffer and wire ($leaf_master)" [expr {$latest_arrival - $at_leaf}]]
out [format "%-52s %10.1f" "total" $latest_arrival]
out ""
out "Clock path"
out [format "%-44s %-22s %12s %12s" "cell" "master" "in ps" "out ps"]
foreach entry $chain {
  lassign $entry name master input output
  out [format "%-44s %-22s %12.1f %12.1f" $name $master [late_arrival [pin_of $name $input]] \
    [late_arrival [pin_of $name $output]]]
}
close $table
puts "CLOCK SEGMENTS DONE"

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

proc missing_from {names reference} {
  lmap name $reference { if {$name in $names} continue; set name }
}

if {[catch {
  set views $env(VIEWS_CHECK_DIR)
  set corners {SS TT FF}

  # PORTS OF THE ROUTED NETLIST
  # Every bit of the top module's ports, from its declarations.
  set ports {}
  set netlist [open $env(VIEWS_CHECK_NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> direction range msb lsb name]} continue
    if {$range eq ""} {
      lappend ports $name
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
  close $netlist
  if {[llength $ports] < 3} {
    error "found only [llength $ports] ports in $env(VIEWS_CHECK_NETLIST)"
  }
  puts "reference: [llength $ports] port bits"

  # ABSTRACT
  read_lef $env(VIEWS_CHECK_TECH_LEF)
  read_lef $views/urpf.lef
  set master [[ord::get_db] findMaster urpf]
  if {$master eq "NULL"} {
    error "urpf.lef has no macro urpf"
  }
  set signals {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layers [lsort -unique $layers]
      if {"M8" in $layers && "M9" in $layers} {
        pass "abstract supply [$mterm getName] ([$mterm getSigType]) on [join $layers {, }]"
      } else {
        fail "abstract supply [$mterm getName] on [join $layers {, }], not on M8 and M9"
      }
      continue
    }
    lappend signals [$mterm getName]
  }
  set missing [missing_from $signals $ports]
  set extra [missing_from $ports $signals]
  if {[llength $missing]} {
    fail "abstract lacks [llength $missing] ports: [lrange $missing 0 9]"
  } elseif {[llength $extra]} {
    fail "abstract has [llength $extra] ports that the netlist lacks: [lrange $extra 0 9]"
  } else {
    pass "abstract has all [llength $signals] signal ports"
  }
  set supplies [lmap mterm [$master getMTerms] { if {[$mterm getSigType] ni {POWER GROUND}} continue; $mterm getName }]
  if {[lsort $supplies] ne {VDD VSS}} {
    fail "abstract supplies are {$supplies}, not VDD and VSS"
  }
  set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  set open [missing_from $blocked {M1 M2 M3 M4 M5 M6 M7}]
  set over [lmap layer {M8 M9} { if {$layer ni $blocked} continue; set layer }]
  if {[llength $open] || [llength $over]} {
    fail "abstract obstructions on {$blocked}: M1 to M7 must be blocked and M8, M9 left to the straps"
  } else {
    pass "abstract blocks M1 to M7 and leaves M8 and M9 to the straps"
  }

  # TIMING MODELS
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $views/urpf_$corner.lib
    set library urpf_$corner
    set cell [get_lib_cells -quiet $library/urpf]
    if {$cell eq ""} {
      fail "$library has no cell urpf"
      continue
    }
    set names {}
    foreach pin [get_lib_pins $library/urpf/*] {
      if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
        lappend names [get_name $pin]
      }
    }
    set missing [missing_from $names $ports]
    set extra [missing_from $ports $names]
    if {[llength $missing] || [llength $extra]} {
      fail "$library lacks {[lrange $missing 0 9]} and adds {[lrange $extra 0 9]}"
    } else {
      pass "$library has all [llength $names] ports"
    }
    set arcs 0
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      if {$from ne "NULL" && [$from name] eq "clk_core" && [[$arc_set to] name] eq "vrd_valid"} {
        incr arcs [llength [$arc_set timing_arcs]]
      }
    }
    if {$arcs == 0} {
      fail "$library has no arc from clk_core to vrd_valid"
    }
  }

  # CLOCK TO OUTPUT
  # The model's arcs carry the block's clock tree, so the clock is propagated from the port
  # and the arrival at an output is the arc's own delay, at the 10 fF of the port budgets.
  set wrapper [open views_check.v w]
  puts $wrapper "module views_check (clk, valid, pass);"
  puts $wrapper "  input clk;"
  puts $wrapper "  output valid;"
  puts $wrapper "  output pass;"
  puts $wrapper "  urpf u_block (.clk_core(clk), .vrd_valid(valid), .vrd_pass(pass));"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog views_check.v
  link_design views_check
  create_clock -name clk_core -period 1000 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_load 10 [get_ports {valid pass}]
  set_output_delay 0 -clock clk_core [get_ports {valid pass}]

  set delay {}
  foreach corner $corners {
    foreach output {valid pass} {
      set path [find_timing_paths -to [get_ports $output] -scenes $corner -path_delay max]
      if {[llength $path] != 1} {
        fail "clock to vrd_$output at $corner: no path"
        continue
      }
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      dict set delay $corner $output $arrival
    }
    if {[dict exists $delay $corner valid] && [dict get $delay $corner valid] > 0} {
      pass [format "urpf_%s arc clk_core to vrd_valid: %.1f ps" $corner [dict get $delay $corner valid]]
    } else {
      fail "urpf_$corner arc clk_core to vrd_valid is empty"
    }
  }
  set slow [dict get $delay SS pass]
  set fast [dict get $delay FF pass]
  set typical [dict get $delay TT pass]
  if {$fast < $slow} {
    pass [format "clock to vrd_pass: %.1f ps at FF, %.1f at TT, %.1f at SS" $fast $typical $slow]
  } else {
    fail [format "clock to vrd_pass at FF (%.1f ps) is not below SS (%.1f ps)" $fast $slow]
  }
} message]} {
  fail "check stopped: $message"
}

if {$failures == 0} {
  puts "VIEWS PASS"
} else {
  puts "VIEWS FAIL ($failures)"
  exit 1
}

# INPUTS
proc fail {reason} {
  puts "SETUP REPORT FAIL: $reason"
  exit 1
}

foreach name {SETUP_DB SETUP_SDC SETUP_SPEF SETUP_COUNT SETUP_PROJECT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "missing input $name"
  }
}
if {![string is integer -strict $env(SETUP_COUNT)] || $env(SETUP_COUNT) < 1} {
  fail "SETUP_COUNT is $env(SETUP_COUNT), not a count"
}
if {$env(SETUP_PROJECT) ni {b0 none}} {
  fail "SETUP_PROJECT is $env(SETUP_PROJECT), not b0 or none"
}

# LIBRARIES
# Slow corner alone, so that no fast delay reaches the setup view.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach vt {LVT RVT SLVT} {
  foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend lib_files $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_$stamp.lib.gz
  }
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set sram_masters {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256 fakeram_256x64}
foreach master $sram_masters {
  lappend lib_files $lib_dir/$master.lib
}
foreach file [concat $lib_files [list $env(SETUP_DB) $env(SETUP_SDC) $env(SETUP_SPEF)]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
foreach file $lib_files {
  read_liberty $file
}

# DESIGN
# A DEF is read with the kit's abstracts, so that the open timer, which sign-off uses, can take the layout.
if {[string match *.def $env(SETUP_DB)]} {
  set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
  }
  read_def $env(SETUP_DB)
} else {
  read_db $env(SETUP_DB)
}
set ::clock_tree_built 1
read_sdc $env(SETUP_SDC)
set_propagated_clock [all_clocks]
read_spef $env(SETUP_SPEF)

# B0 WINDOW LOSS
# B0's constraints take 167 ps off each core cycle and shrink every port budget with the period, so a path timed
# with A0's loses 167 ps for each core cycle from launch to capture, less the shrink of its port budgets. The
# write bus and clk_ctrl to clk_ctrl span two core cycles, and the reset bound one. This gives 167 ps on clk_core
# paths and crossings, 100 on lookup ports, 92 on verdict and scan ports, 184 on AXI4-Lite and 334 on two cycles.
set cycle_loss 167
set port_loss {lookup 67 verdict 75 scan 75 AXI 150 irq 167 reset 0}
if {$env(SETUP_PROJECT) eq "none"} {
  set cycle_loss 0
  set port_loss {lookup 0 verdict 0 scan 0 AXI 0 irq 0 reset 0}
}

# PATH CLASSES
# First match wins: write bus, scan-enable tree, port, SRAM output, SRAM input, crossing, register to register.
proc port_group {name} {
  foreach {pattern group} {lkup_* lookup vrd_* verdict s_axi_* AXI irq irq scan_* scan rst_* reset} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return ""
}

proc clock_name {path side} {
  set clock [get_property $path ${side}_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

proc write_bus_path {start_name end_name} {
  expr {[regexp {^u_update\.wr_(addr|data)_q} $start_name] && [regexp {u_macro/(addr_in|wd_in)\[} $end_name]}
}

# Returns {class loss}, or an empty list for a path that fits no class.
proc classify {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set launch [clock_name $path startpoint]
  set capture [clock_name $path endpoint]
  set start_group [expr {[get_property $start is_port] ? [port_group $start_name] : ""}]
  set end_group [expr {[get_property $end is_port] ? [port_group $end_name] : ""}]
  set cycles 1
  if {$launch eq "clk_ctrl" && $capture eq "clk_ctrl"} {
    set cycles 2
  }

  if {[write_bus_path $start_name $end_name]} {
    set class "write bus"
    set cycles 2
  } elseif {$start_name eq "scan_en"} {
    set class "scan-enable tree"
  } elseif {[get_property $start is_port] || [get_property $end is_port]} {
    if {($start_group eq "" && [get_property $start is_port]) || ($end_group eq "" && [get_property $end is_port])} {
      return {}
    }
    set class "port [string trim "$start_group $end_group"]"
    if {$start_group eq "reset"} {
      set cycles 1
    }
  } elseif {[regexp {u_macro/} $start_name]} {
    set class "SRAM output"
  } elseif {[regexp {u_macro/} $end_name]} {
    set class "SRAM input"
  } elseif {$launch eq "" || $capture eq ""} {
    return {}
  } elseif {$launch ne $capture} {
    set class "crossing"
  } else {
    set class "$launch register to register"
  }

  set loss [expr {$cycles * $::cycle_loss}]
  foreach group [list $start_group $end_group] {
    if {$group ne ""} {
      set loss [expr {$loss - [dict get $::port_loss $group]}]
    }
  }
  list $class $loss
}

# WORST ENDPOINTS BY B0 SLACK
# An endpoint's worst path as timed need not be its worst at B0 where its starts lose different windows, so the
# search runs once for each group of starts of equal loss and each endpoint keeps its worst B0 slack. A last
# search over all starts proves that the groups cover every endpoint.
set depth 20000
set write_bus [get_cells {u_update.wr_addr_q* u_update.wr_data_q*}]
set start_sets [list "write bus" $write_bus]
foreach clock {clk_core clk_ctrl} {
  set registers {}
  foreach cell [all_registers -clock $clock] {
    if {![regexp {^u_update\.wr_(addr|data)_q} [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  lappend start_sets "$clock registers" $registers
}
set input_groups {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set group [expr {$name eq "scan_en" ? "scan_en" : [port_group $name]}]
  if {$group eq ""} {
    fail "input $name is in no port group"
  }
  dict lappend input_groups $group $port
}
dict for {group ports} $input_groups {
  lappend start_sets "$group inputs" $ports
}
lappend start_sets "all starts" {}

set best {}
set timed {}
set class_best {}
foreach {label starts} $start_sets {
  set from [expr {$label eq "all starts" ? {} : [list -from $starts]}]
  set paths [find_timing_paths -path_delay max {*}$from -group_path_count $depth -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] >= $depth} {
    fail "$label reach $depth endpoints or more, raise the depth"
  }
  foreach path $paths {
    set start [get_property $path startpoint]
    set end_name [get_full_name [get_property $path endpoint]]
    set sorted [classify $path]
    if {$sorted eq ""} {
      fail "unclassified path from [get_full_name $start] to $end_name"
    }
    lassign $sorted class loss
    set slack [get_property $path slack]
    set from_object [expr {[get_property $start is_port] ? [get_full_name $start] : [get_full_name [$start instance]]}]
    set entry [list [expr {$slack - $loss}] $slack $loss $class [get_full_name $start] $end_name $from_object]
    if {$label eq "all starts"} {
      if {![dict exists $timed $end_name] || [dict get $timed $end_name] > $slack + 0.01} {
        fail "$end_name has a start outside the searched groups"
      }
      continue
    }
    if {![dict exists $timed $end_name] || [dict get $timed $end_name] > $slack} {
      dict set timed $end_name $slack
    }
    if {![dict exists $best $end_name] || [lindex [dict get $best $end_name] 0] > [lindex $entry 0]} {
      dict set best $end_name $entry
    }
    if {![dict exists $class_best $class] || [lindex [dict get $class_best $class] 0] > [lindex $entry 0]} {
      dict set class_best $class $entry
    }
  }
}
if {[dict size $best] == 0} {
  fail "no path"
}
set ranked [lsort -real -index 0 [lsort -index 5 [dict values $best]]]

# PATH DETAIL
# The path is found again from its start to its endpoint, since path objects end with each search.
proc path_detail {entry} {
  lassign $entry b0_slack slack loss class start_name end_name from_object
  set from [expr {[string match */* $start_name] ? [get_cells $from_object] : [get_ports $from_object]}]
  set to [expr {[string match */* $end_name] ? [get_pins $end_name] : [get_ports $end_name]}]
  set path [lindex [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq "" || abs([get_property $path slack] - $slack) > 0.01} {
    fail "path from $start_name to $end_name not found again"
  }
  set start_cell [expr {[string match */* $start_name] ? $from_object : ""}]
  set stages {}
  set counts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [$pin instance]
    set cell_name [get_full_name $cell]
    if {$cell_name eq $start_cell || [lindex $stages end] eq $cell_name} {
      continue
    }
    lappend stages $cell_name
    regsub {_ASAP7_75t_[A-Z]+$} [get_property $cell ref_name] {} master
    dict incr counts $master
  }
  set buffers 0
  set cells {}
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr buffers $count
    }
    lappend cells "$master x$count"
  }
  list [llength $stages] $buffers [join $cells ", "]
}

proc print_row {first entry} {
  lassign $entry b0_slack slack loss class start_name end_name
  lassign [path_detail $entry] stages buffers cells
  puts [format "%s\t%.1f\t%.1f\t%d\t%s\t%s\t%d\t%d\t%s" $first $b0_slack $slack $loss $start_name $end_name \
    $stages $buffers $cells]
}

# REPORT
set count $env(SETUP_COUNT)
set slack_kind [expr {$env(SETUP_PROJECT) eq "b0" ? "projected" : "as timed"}]
puts "constraints $env(SETUP_SDC), target slack $slack_kind, [dict size $best] endpoints"
puts "rank\tclass\ttarget_slack_ps\tslack_ps\tloss_ps\tstartpoint\tendpoint\tstages\tbuf_inv\tcells"
set rank 0
foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
  incr rank
  print_row "$rank\t[lindex $entry 3]" $entry
}

# WORST BY CLASS
# Over every path searched, so a class is shown even where another class holds its endpoint's worst B0 slack.
puts "class\ttarget_slack_ps\tslack_ps\tloss_ps\tstartpoint\tendpoint\tstages\tbuf_inv\tcells"
set classes {
  "write bus" "scan-enable tree" "port lookup" "port verdict" "port AXI" "port irq" "port scan" "port reset"
  "SRAM output" "SRAM input" "crossing" "clk_core register to register" "clk_ctrl register to register"
}
foreach class $classes {
  if {[dict exists $class_best $class]} {
    print_row $class [dict get $class_best $class]
  } else {
    puts "$class\tnone"
  }
}
foreach class [lsort [dict keys $class_best]] {
  if {$class ni $classes} {
    print_row $class [dict get $class_best $class]
  }
}

# FULL RANKING
# Every endpoint, for a comparison between runs.
if {[info exists env(SETUP_LIST)] && $env(SETUP_LIST) ne ""} {
  set list_file [open $env(SETUP_LIST) w]
  foreach entry $ranked {
    lassign $entry b0_slack slack loss class start_name end_name
    puts $list_file [format "%s\t%.3f\t%.3f\t%d\t%s\t%s" $end_name $b0_slack $slack $loss $class $start_name]
  }
  close $list_file
}
puts "SETUP REPORT DONE: $rank paths"

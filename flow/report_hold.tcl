# LIBRARIES
# Fast corner alone, so that no slow delay reaches the hold view.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_FF_nldm_$stamp.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
set sram_masters {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256 fakeram_256x64}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# DESIGN
# A DEF is read with the kit's abstracts, so that the open timer, which sign-off uses, can take the layout.
if {[string match *.def $env(HOLD_DB)]} {
  set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
  }
  read_def $env(HOLD_DB)
} else {
  read_db $env(HOLD_DB)
}
set ::clock_tree_built 1
read_sdc $env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $env(HOLD_SPEF)

# WORST ENDPOINTS
# Each endpoint is sorted into input port, scan, SRAM pin or register to register.
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_pin [get_full_name $end]
  if {[get_property $start is_port]} {
    return "input port"
  }
  if {[regexp {/(SI|SE)$} $end_pin]} {
    return "scan"
  }
  if {[regexp {u_macro/} $end_pin]} {
    return "SRAM pin"
  }
  if {[get_property $end is_port]} {
    return "output port"
  }
  return "register to register"
}

set count $env(HOLD_COUNT)
set paths [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set rank 0
puts "rank\tslack_ps\tclass\tstartpoint\tendpoint"
foreach path $paths {
  if {$rank == $count} {
    break
  }
  incr rank
  set slack [get_property $path slack]
  puts [format "%d\t%.1f\t%s\t%s\t%s" $rank $slack [path_class $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$rank == 0} {
  puts "HOLD REPORT FAIL: no path"
  exit 1
}

# WORST BY CLASS
# Over the worst endpoints of every class, one path each.
set worst {}
foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  set class [path_class $path]
  if {![dict exists $worst $class]} {
    dict set worst $class [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
puts "class\tworst_slack_ps\tstartpoint\tendpoint"
dict for {class entry} $worst {
  lassign $entry slack start end
  puts [format "%s\t%.1f\t%s\t%s" $class $slack $start $end]
}
puts "HOLD REPORT DONE: $rank paths"

# PORT GROUPS
# The worst hold slack from each group of inputs.
set groups {
  lookup {lkup_valid lkup_addr* lkup_family lkup_iif* lkup_mode* lkup_tag*}
  axi_write {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready}
  axi_read {s_axi_arvalid s_axi_araddr* s_axi_rready}
  scan {scan_en scan_in*}
  reset {rst_core_n rst_ctrl_n}
}
puts "group\tworst_slack_ps\tstartpoint\tendpoint"
foreach {group patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    set ports [concat $ports [get_ports $pattern]]
  }
  set worst [find_timing_paths -from $ports -path_delay min -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    puts "$group\tunconstrained\t-\t-"
    continue
  }
  set path [lindex $worst 0]
  puts [format "%s\t%.1f\t%s\t%s" $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "PORT GROUPS DONE"

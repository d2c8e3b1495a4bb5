proc fail {reason} {
  puts "ERROR d1 readiness: $reason"
  exit 1
}

# INPUTS
foreach name {READINESS_DEF READINESS_SDC READINESS_SS_SPEF READINESS_FF_SPEF READINESS_GCELLS READINESS_TABLE} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "missing input $name"
  }
}
foreach name {READINESS_DEF READINESS_SDC READINESS_SS_SPEF READINESS_FF_SPEF READINESS_GCELLS} {
  if {![file readable $env($name)]} {
    fail "missing input $env($name)"
  }
}
set reach 60.0
if {[info exists env(READINESS_REACH)] && $env(READINESS_REACH) ne ""} {
  set reach $env(READINESS_REACH)
}
set overflow_file ""
if {[info exists env(READINESS_OVERFLOW)] && $env(READINESS_OVERFLOW) ne ""} {
  set overflow_file $env(READINESS_OVERFLOW)
  if {![file readable $overflow_file]} {
    fail "missing input $overflow_file"
  }
}

# LIBRARIES
# Slow corner for setup, fast corner for hold, one scene each.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sram_masters {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256 fakeram_256x64}
define_corners SS FF
foreach {corner tag} {SS SS FF FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$stamp.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# DESIGN
# The DEF is read with the kit's abstracts, so that the open timer, which sign-off uses, takes the layout.
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $lef_dir/$master.lef
}
read_def $env(READINESS_DEF)

# The constraints take the port budgets from the tree's mean arrival, which they read only on a built tree.
set ::clock_tree_built 1
read_sdc $env(READINESS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner SS $env(READINESS_SS_SPEF)
read_spef -corner FF $env(READINESS_FF_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $env(READINESS_TABLE) w]
proc out {line} {
  puts $::table $line
  puts $line
}

# REGISTERS
# Registers keep their RTL names with the cell type after a '$', and the DEF escapes a bus bit's brackets.
proc register_name {inst} {
  return [string map {\\ {}} [regsub {\$.*$} [$inst getName] {}]]
}
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict lappend registers [register_name $inst] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    fail "no single register $name in the layout"
  }
  return [lindex [dict get $::registers $name] 0]
}
proc data_pin {name} {
  set pin [get_pins -of_objects [get_cells [[register $name] getName]] -filter "name == D"]
  if {[llength $pin] != 1} {
    fail "no D pin on $name"
  }
  return $pin
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The clock port behind a clock pin, through the tree's buffers and inverters.
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Worst slack of a search, which must find a path.
proc worst_slack {label args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    fail "no timed path for $label"
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# D INPUTS THAT D1 FEEDS
set endpoints {
  u_verdict.out_pass u_regs.irq_q {u_axi.rdata_q[1]} {u_axi.rdata_q[2]} {u_axi.rdata_q[10]} u_regs.enable_q
  u_set.read_null_route u_set.check_null_route
}
out "D inputs, setup at SS and hold at FF with extracted parasitics (ps)"
out [format "%-26s %-9s %10s %10s  %s" "register" "clock" "setup SS" "hold FF" "worst setup start"]
foreach name $endpoints {
  set pin [data_pin $name]
  lassign [worst_slack "setup at $name" -to $pin -path_delay max -scenes SS] setup start
  lassign [worst_slack "hold at $name" -to $pin -path_delay min -scenes FF] hold
  out [format "%-26s %-9s %10.1f %10.1f  %s" $name [clock_port [register $name]] $setup $hold $start]
}
out ""

# FLAG PATH
# The set-1 flag copies read_null_route from the leaf value registers' QN and travels as check_null_route does.
set leaf_values {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend leaf_values [get_cells [[register "u_leaf.value\[$bit\]"] getName]]
}
out "Flag path, worst over its starts (ps)"
out [format "%-44s %10s %10s  %s" "path" "setup SS" "hold FF" "worst setup start"]
foreach {label from to} [list \
    "u_leaf.value\[11:0\] -> u_set.read_null_route" $leaf_values u_set.read_null_route \
    "u_set.read_null_route -> u_set.check_null_route" [get_cells [[register u_set.read_null_route] getName]] \
      u_set.check_null_route \
    "u_set.check_null_route -> u_verdict.out_pass" [get_cells [[register u_set.check_null_route] getName]] \
      u_verdict.out_pass] {
  set pin [data_pin $to]
  lassign [worst_slack $label -from $from -to $pin -path_delay max -scenes SS] setup start
  lassign [worst_slack $label -from $from -to $pin -path_delay min -scenes FF] hold
  out [format "%-44s %10.1f %10.1f  %s" $label $setup $hold $start]
}
out ""

# CLOCK GROUPS
out "Worst slack by clock (ps)"
out [format "%-34s %10s %10s" "group" "setup SS" "hold FF"]
foreach clock {clk_core clk_ctrl} {
  lassign [worst_slack "setup of $clock" -path_group $clock -path_delay max -scenes SS] setup
  lassign [worst_slack "hold of $clock" -path_group $clock -path_delay min -scenes FF] hold
  out [format "%-34s %10.1f %10.1f" $clock $setup $hold]
}
set ctrl_registers [all_registers -clock clk_ctrl]
set core_data [all_registers -clock clk_core -data_pins]
if {[llength $ctrl_registers] == 0 || [llength $core_data] == 0} {
  fail "no clk_ctrl or clk_core registers"
}
lassign [worst_slack "clk_ctrl to clk_core" -from $ctrl_registers -to $core_data -path_delay max -scenes SS] setup start
lassign [worst_slack "clk_ctrl to clk_core" -from $ctrl_registers -to $core_data -path_delay min -scenes FF] hold
out [format "%-34s %10.1f %10.1f  from %s" "clk_ctrl register to clk_core" $setup $hold $start]
out ""

# SPARE CLUSTERS
# A spare is free while every input is on its cluster's tie net and its output drives nothing. A flop counts by
# its D input, since SI, SE and CLK serve scan.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index kind]} {
    dict set clusters $index $kind $inst
  }
}
if {[dict size $clusters] == 0} {
  fail "no spare clusters in $env(READINESS_DEF)"
}
proc is_free {index kind} {
  set inst [dict get $::clusters $index $kind]
  set tie "spare_${index}_low"
  if {$kind eq "flop"} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [$net getName] eq $tie}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set cluster_info {}
foreach index [lsort -integer [dict keys $clusters]] {
  set sum_x 0.0
  set sum_y 0.0
  set free {}
  set used {}
  set x_min 1e9
  set y_min 1e9
  set x_max -1e9
  set y_max -1e9
  dict for {kind inst} [dict get $clusters $index] {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin] / double($dbu))}]
    set y_min [expr {min($y_min, [$box yMin] / double($dbu))}]
    set x_max [expr {max($x_max, [$box xMax] / double($dbu))}]
    set y_max [expr {max($y_max, [$box yMax] / double($dbu))}]
    if {$kind eq "tie"} {
      continue
    }
    if {[is_free $index $kind]} {
      lappend free $kind
    } else {
      lappend used $kind
    }
  }
  set count [dict size [dict get $clusters $index]]
  set clock "-"
  if {[dict exists $clusters $index flop]} {
    set clock [clock_port [dict get $clusters $index flop]]
    if {$clock eq ""} {
      fail "spare_${index}_flop reaches no clock port"
    }
  }
  dict set cluster_info $index [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $clock $free $used \
    [list $x_min $y_min $x_max $y_max]]
}

# ANCHORS
# The registers that D1's gates stand beside, and the centre of the leaf value bits that the decode reads.
set anchors {}
foreach name {u_verdict.out_pass u_regs.irq_q {u_axi.rdata_q[1]} {u_axi.rdata_q[2]} {u_axi.rdata_q[10]}
    u_regs.enable_q u_regs.write_ctrl_q u_set.read_null_route u_set.check_null_route} {
  dict set anchors $name [center [register $name]]
}
set sum_x 0.0
set sum_y 0.0
for {set bit 0} {$bit < 12} {incr bit} {
  lassign [center [register "u_leaf.value\[$bit\]"]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
dict set anchors {u_leaf.value[11:0] centre} [list [expr {$sum_x / 12}] [expr {$sum_y / 12}]]

proc nearest {x y} {
  set ranked {}
  dict for {index info} $::cluster_info {
    lassign $info cx cy
    lappend ranked [list $index [expr {abs($cx - $x) + abs($cy - $y)}]]
  }
  return [lsort -real -index 1 $ranked]
}

out "Spare clusters by anchor: every cluster within $reach um, and at least the 6 nearest"
out "(distance from the register to the cluster centre, Manhattan)"
out [format "%-26s %16s %7s %13s %-9s %-40s %s" "anchor" "anchor x, y" "cluster" "centre x, y" "flop on" \
  "free cells" "used cells"]
dict for {name place} $anchors {
  lassign $place x y
  set rank 0
  foreach entry [nearest $x $y] {
    lassign $entry index distance
    if {$rank >= 6 && $distance > $reach} {
      break
    }
    incr rank
    lassign [dict get $cluster_info $index] cx cy clock free used
    out [format "%-26s %16s %7s %13s %-9s %-40s %s  %5.1f um" [expr {$rank == 1 ? $name : ""}] \
      [expr {$rank == 1 ? [format "%6.1f, %6.1f" $x $y] : ""}] $index [format "%5.1f, %5.1f" $cx $cy] $clock \
      [join $free " "] [expr {[llength $used] ? [join $used " "] : "-"}] $distance]
  }
}
out ""

# FLOPS WITHIN REACH
# The control bits need two free clk_ctrl flops by the register file, and the flag two free clk_core flops by
# the set stage.
proc free_flops {anchor clock} {
  lassign [dict get $::anchors $anchor] x y
  set found {}
  foreach entry [nearest $x $y] {
    lassign $entry index distance
    if {$distance > $::reach} {
      break
    }
    lassign [dict get $::cluster_info $index] cx cy flop_clock free
    if {$flop_clock eq $clock && "flop" in $free} {
      lappend found [format "%s (%.1f um)" $index $distance]
    }
  }
  return $found
}
out "Free spare flops within $reach um"
foreach {anchor clock} {u_regs.enable_q clk_ctrl u_regs.write_ctrl_q clk_ctrl
    u_set.read_null_route clk_core u_set.check_null_route clk_core} {
  set found [free_flops $anchor $clock]
  set verdict [expr {[llength $found] >= 2 ? "yes" : "NO"}]
  out [format "%-24s %-9s %-4s %d: %s" $anchor $clock $verdict [llength $found] [join $found ", "]]
}
out ""

# REGISTER FILE TO VERDICT
# The register file's east half is the centre of its registers east of their median x.
set regfile_x {}
foreach name [dict keys $registers] {
  if {[string match u_regs.* $name]} {
    foreach inst [dict get $registers $name] {
      lappend regfile_x [center $inst]
    }
  }
}
if {[llength $regfile_x] < 2} {
  fail "no register file registers"
}
set sorted [lsort -real -index 0 $regfile_x]
set median [lindex [lindex $sorted [expr {[llength $sorted] / 2}]] 0]
set sum_x 0.0
set sum_y 0.0
set east 0
foreach place $sorted {
  lassign $place x y
  if {$x >= $median} {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr east
  }
}
set east_x [expr {$sum_x / $east}]
set east_y [expr {$sum_y / $east}]
lassign [dict get $anchors u_verdict.out_pass] pass_x pass_y
set control_flops {}
foreach entry [free_flops u_regs.enable_q clk_ctrl] {
  lappend control_flops [lindex $entry 0]
}
if {[llength $control_flops] == 0} {
  fail "no free clk_ctrl spare flop within $reach um of u_regs.enable_q"
}
out "Wire to u_verdict.out_pass at [format "%.1f, %.1f" $pass_x $pass_y] (Manhattan)"
out [format "%-48s %6.1f, %6.1f %8.1f um" "register file east half ($east registers)" $east_x $east_y \
  [expr {abs($pass_x - $east_x) + abs($pass_y - $east_y)}]]
foreach index $control_flops {
  lassign [center [dict get $clusters $index flop]] x y
  out [format "%-48s %6.1f, %6.1f %8.1f um" "spare_${index}_flop, free on clk_ctrl" $x $y \
    [expr {abs($pass_x - $x) + abs($pass_y - $y)}]]
}
out ""

# GLOBAL ROUTE USAGE
# Regions: each anchor's nearest free cluster, the clusters of the flops above, and the straight paths from the
# register file's east half along the band and up to the set stage and the verdict register. A path leg is a
# corridor 4 um wide.
set regions {}
set chosen {}
dict for {name place} $anchors {
  lappend chosen [lindex [lindex [nearest {*}$place] 0] 0]
}
foreach {anchor clock} {u_regs.enable_q clk_ctrl u_set.read_null_route clk_core} {
  foreach entry [lrange [free_flops $anchor $clock] 0 1] {
    lappend chosen [lindex $entry 0]
  }
}
foreach index [lsort -unique -integer $chosen] {
  lassign [lindex [dict get $cluster_info $index] 5] x_min y_min x_max y_max
  lappend regions "cluster $index" [list $x_min $y_min $x_max $y_max]
}
foreach {label target} {"path to read_null_route" u_set.read_null_route "path to out_pass" u_verdict.out_pass} {
  lassign [dict get $anchors $target] x y
  lappend regions "$label, band" [list [expr {min($east_x, $x)}] [expr {$east_y - 2}] [expr {max($east_x, $x)}] \
    [expr {$east_y + 2}]]
  lappend regions "$label, channel" [list [expr {$x - 2}] [expr {min($east_y, $y)}] [expr {$x + 2}] \
    [expr {max($east_y, $y)}]]
}

set layers {M2 M3 M4 M5 M6 M7}
set stream [open $env(READINESS_GCELLS)]
if {[gets $stream header] < 0 || $header ne "layer,column,row,x_min,y_min,x_max,y_max,tracks,capacity,demand"} {
  fail "$env(READINESS_GCELLS) is not a gcell table"
}
set bounds {1e9 1e9 -1e9 -1e9}
foreach {label box} $regions {
  lassign $box x_min y_min x_max y_max
  lassign $bounds bx_min by_min bx_max by_max
  set bounds [list [expr {min($bx_min, $x_min)}] [expr {min($by_min, $y_min)}] [expr {max($bx_max, $x_max)}] \
    [expr {max($by_max, $y_max)}]]
}
lassign $bounds bx_min by_min bx_max by_max
array set capacity {}
array set demand {}
array set worst {}
array set over90 {}
array set over100 {}
array set gcells {}
set rows 0
while {[gets $stream line] >= 0} {
  incr rows
  lassign [split $line ,] layer column row x_min y_min x_max y_max tracks cap used
  if {$x_max <= $bx_min || $x_min >= $bx_max || $y_max <= $by_min || $y_min >= $by_max} {
    continue
  }
  foreach {label box} $regions {
    lassign $box rx_min ry_min rx_max ry_max
    if {$x_max <= $rx_min || $x_min >= $rx_max || $y_max <= $ry_min || $y_min >= $ry_max} {
      continue
    }
    set key "$label,$layer"
    incr gcells($key)
    incr capacity($key) $cap
    incr demand($key) $used
    set usage [expr {$cap > 0 ? 100.0 * $used / $cap : ($used > 0 ? 1e9 : 0.0)}]
    if {![info exists worst($key)] || $usage > $worst($key)} {
      set worst($key) $usage
    }
    if {$usage > 90.0} {
      incr over90($key)
    }
    if {$usage > 100.0} {
      incr over100($key)
    }
  }
}
close $stream
if {$rows == 0} {
  fail "$env(READINESS_GCELLS) holds no gcells"
}

out "Global route usage over the D1 regions: routed tracks over tracks left, per layer"
out "(mean over the region, worst gcell, gcells over 90% and over 100%)"
out [format "%-34s %-30s %s" "region" "box (um)" [join [lmap layer $layers {format "%-20s" $layer}] ""]]
set region_over90 0
set region_over100 0
foreach {label box} $regions {
  set cells {}
  foreach layer $layers {
    set key "$label,$layer"
    if {![info exists gcells($key)]} {
      fail "no $layer gcell under $label"
    }
    set mean [expr {$capacity($key) > 0 ? 100.0 * $demand($key) / $capacity($key) : 0.0}]
    set count90 [expr {[info exists over90($key)] ? $over90($key) : 0}]
    set count100 [expr {[info exists over100($key)] ? $over100($key) : 0}]
    incr region_over90 $count90
    incr region_over100 $count100
    lappend cells [format "%4.1f %5.1f %3d %2d    " $mean $worst($key) $count90 $count100]
  }
  out [format "%-34s %-30s %s" $label [format "%.1f %.1f %.1f %.1f" {*}$box] [join $cells ""]]
}
out "gcells over 90%: $region_over90, over 100%: $region_over100"
out ""

# OVERFLOW NEAR THE REGIONS
# Edges that the router once left over, with their distance to the nearest region.
if {$overflow_file ne ""} {
  set stream [open $overflow_file]
  gets $stream header
  set nearest_edge 1e9
  set near 0
  set edges 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] layer column row x y
    incr edges
    foreach {label box} $regions {
      lassign $box rx_min ry_min rx_max ry_max
      set dx [expr {max(0.0, max($rx_min - $x, $x - $rx_max))}]
      set dy [expr {max(0.0, max($ry_min - $y, $y - $ry_max))}]
      set distance [expr {$dx + $dy}]
      set nearest_edge [expr {min($nearest_edge, $distance)}]
      if {$distance <= 20.0} {
        incr near
      }
    }
  }
  close $stream
  if {$edges == 0} {
    out "Overflow edges in $overflow_file: none"
  } else {
    out [format "Overflow edges in %s: %d, within 20 um of a region: %d, nearest %.1f um" $overflow_file $edges \
      $near $nearest_edge]
  }
}
close $table
puts "D1 READINESS DONE"

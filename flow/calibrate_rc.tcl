# INPUTS
proc fail {reason} {
  puts "ERROR: $reason"
  exit 1
}

foreach name {RC_DB RC_SPEF RC_OUT RC_WORK FLOW_HOME MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "missing input $name"
  }
}
set platform_file $env(FLOW_HOME)/platforms/asap7/setRC.tcl
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach vt {LVT RVT SLVT} {
  foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend lib_files $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_$stamp.lib.gz
  }
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach file [concat $lib_files [list $platform_file $env(RC_DB) $env(RC_SPEF)]] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "missing file $file"
  }
}
file mkdir $env(RC_WORK)

# PLATFORM VALUES
# The platform's file is run with stand-ins for the two commands, so that any other line in it stops the script.
set reader [interp create]
$reader eval {
  set layer_values {}
  set wire_values {}
  proc set_layer_rc {args} {
    global layer_values
    set options [dict create -resistance 0 -capacitance 0]
    foreach {option value} $args {
      dict set options $option $value
    }
    if {[dict exists $options -layer]} {
      dict set layer_values [dict get $options -layer] [list layer [dict get $options -resistance] \
        [dict get $options -capacitance]]
    } else {
      dict set layer_values [dict get $options -via] [list via [dict get $options -resistance] 0]
    }
  }
  proc set_wire_rc {args} {
    global wire_values
    set kind [expr {"-clock" in $args ? "clock" : "signal"}]
    set options [dict create]
    foreach {option value} [lsearch -all -inline -not -exact $args -$kind] {
      dict set options $option $value
    }
    dict set wire_values $kind [list [dict get $options -resistance] [dict get $options -capacitance]]
  }
}
if {[catch {$reader eval [list source $platform_file]} message]} {
  fail "$platform_file: $message"
}
set platform [$reader eval {set layer_values}]
set platform_wire [$reader eval {set wire_values}]
interp delete $reader

# DESIGN
# Liberty gives the session its units (kohm and fF), in which the platform's values are written.
foreach file $lib_files {
  read_liberty $file
}
read_db $env(RC_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[$tech findLayer $env($name)] eq "NULL"} {
    fail "$name $env($name) is no layer of the technology"
  }
}
set min_level [[$tech findLayer $env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $env(MAX_ROUTING_LAYER)] getRoutingLevel]
set fit_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= $min_level && $level <= $max_level} {
    set name [$layer getName]
    if {![dict exists $platform $name]} {
      fail "$platform_file gives no value for $name"
    }
    lappend fit_layers $name
  }
}

set routed 0
set kind [dict create]
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0 || [$net getWire] ne "NULL"} {
    incr routed
    dict set kind [$net getName] [$net getSigType]
  }
}
if {$routed == 0} {
  fail "$env(RC_DB) holds no global route or routing"
}

# SPEF TOTALS
# Total capacitance (fF) and sum of the resistors (ohm) of each net, by its name without escapes
proc read_totals {file cap_name res_name} {
  upvar $cap_name cap $res_name res
  array unset cap
  array unset res
  set channel [open $file]
  set section none
  set cap_scale ""
  set res_scale ""
  set design ""
  set names [dict create]
  while {[gets $channel line] >= 0} {
    set first [string index $line 0]
    if {$first eq "*"} {
      set fields [split [string trim $line]]
      switch -- [lindex $fields 0] {
        *DESIGN {
          set design [string trim [lindex $fields 1] {"}]
        }
        *C_UNIT {
          set scale [dict get {FF 1.0 PF 1e3 NF 1e6} [string toupper [lindex $fields 2]]]
          set cap_scale [expr {[lindex $fields 1] * $scale}]
        }
        *R_UNIT {
          set scale [dict get {OHM 1.0 KOHM 1e3} [string toupper [lindex $fields 2]]]
          set res_scale [expr {[lindex $fields 1] * $scale}]
        }
        *NAME_MAP {
          set section map
        }
        *D_NET {
          set net [lindex $fields 1]
          if {[dict exists $names $net]} {
            set net [dict get $names $net]
          }
          set net [string map {\\ {}} $net]
          set cap($net) [expr {[lindex $fields 2] * $cap_scale}]
          set res($net) 0.0
          set section net
        }
        *RES {
          set section res
        }
        *CONN - *CAP - *END {
          set section net
        }
        *PORTS - *POWER_NETS - *GROUND_NETS - *DEFINE - *PDEFINE {
          set section other
        }
        default {
          if {$section eq "map"} {
            dict set names [lindex $fields 0] [string trim [string range $line [string length [lindex $fields 0]] end]]
          }
        }
      }
    } elseif {$section eq "res"} {
      set text [string trim $line]
      if {$text ne ""} {
        set res($net) [expr {$res($net) + [string range $text [string last " " $text]+1 end] * $res_scale}]
      }
    }
  }
  close $channel
  if {$cap_scale eq "" || $res_scale eq ""} {
    error "$file has no capacitance or resistance unit"
  }
  return $design
}

# ESTIMATES
# The estimate is a sum over layers, so one estimate for each routing layer, with that layer alone at the
# platform's values, gives each net's capacitance and resistance on it. The extracted totals of the signal nets
# are then fitted, by non-negative least squares, as these parts scaled by one ratio a layer. A net is weighted
# by one over the square root of its estimate: a plain fit goes by the long nets, and a fit of each net's ratio
# by the many nets of a few microns. Where the fit is ill-conditioned or leaves a layer at zero, each layer takes
# the ratio of the nets that run mostly on it. Vias keep the platform's values, since the extraction takes the
# same resistance a cut, and so does set_wire_rc, which only the placement's estimate reads.
proc set_values {values wire} {
  dict for {name entry} $values {
    lassign $entry type resistance capacitance
    if {$type eq "layer"} {
      set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance
    } else {
      set_layer_rc -via $name -resistance $resistance
    }
  }
  dict for {kind entry} $wire {
    lassign $entry resistance capacitance
    set_wire_rc -$kind -resistance $resistance -capacitance $capacitance
  }
}

# Every layer and via but those named at zero
proc only {values keep} {
  set result [dict create]
  dict for {name entry} $values {
    if {$name ni $keep} {
      set entry [list [lindex $entry 0] 0 0]
    }
    dict set result $name $entry
  }
  return $result
}

proc estimate {label values {mode -global_routing}} {
  global env platform_wire
  set_values $values $platform_wire
  set file $env(RC_WORK)/estimate_$label.spef
  estimate_parasitics $mode -spef_file $file
  upvar #0 cap_$label cap res_$label res
  read_totals $file cap res
}

estimate platform $platform
foreach layer $fit_layers {
  estimate $layer [only $platform [list $layer]]
}
set fixed_names {}
dict for {name entry} $platform {
  if {$name ni $fit_layers} {
    lappend fixed_names $name
  }
}
estimate fixed [only $platform $fixed_names]
estimate placement $platform -placement

# Some wire is priced even with every listed layer and via at zero (on a routed database, about 2 ohm at a port).
# That base is taken off each layer's estimate, so that it is counted once, in the fixed part.
estimate base [only $platform {}]
foreach layer $fit_layers {
  foreach net [array names cap_base] {
    set cap_${layer}($net) [expr {[set cap_${layer}($net)] - $cap_base($net)}]
    set res_${layer}($net) [expr {[set res_${layer}($net)] - $res_base($net)}]
  }
}

# Parts against the whole estimate
set worst_cap 0.0
set worst_res 0.0
foreach net [array names cap_platform] {
  set sum_cap $cap_fixed($net)
  set sum_res $res_fixed($net)
  foreach layer $fit_layers {
    set sum_cap [expr {$sum_cap + [set cap_${layer}($net)]}]
    set sum_res [expr {$sum_res + [set res_${layer}($net)]}]
  }
  set worst_cap [expr {max($worst_cap, abs($sum_cap - $cap_platform($net)) / (1e-3 + $cap_platform($net)))}]
  set worst_res [expr {max($worst_res, abs($sum_res - $res_platform($net)) / (1.0 + $res_platform($net)))}]
}
if {$worst_cap > 1e-3 || $worst_res > 1e-2} {
  fail [format "the layers' parts miss the whole estimate by %.2g (capacitance) and %.2g (resistance)" \
    $worst_cap $worst_res]
}

# EXTRACTION
if {[catch {read_totals $env(RC_SPEF) cap_extracted res_extracted} design]} {
  fail $design
}
if {$design ne [$block getName]} {
  fail "$env(RC_SPEF) is of design '$design', the database of [$block getName]"
}
set matched 0
set signal_nets {}
set clock_nets {}
foreach net [array names cap_platform] {
  if {![info exists cap_extracted($net)]} {
    continue
  }
  incr matched
  set type [expr {[dict exists $kind $net] ? [dict get $kind $net] : ""}]
  if {$type eq "CLOCK"} {
    lappend clock_nets $net
  } elseif {$type eq "SIGNAL" && $cap_platform($net) > 0 && $res_platform($net) > 0} {
    lappend signal_nets $net
  }
}
if {$matched == 0} {
  fail "$env(RC_SPEF) names no net of $env(RC_DB)"
}
if {$matched < 0.95 * [array size cap_platform]} {
  fail "$env(RC_SPEF) names only $matched of the [array size cap_platform] estimated nets"
}

# LINEAR ALGEBRA
proc solve {a b} {
  set n [llength $b]
  for {set i 0} {$i < $n} {incr i} {
    lset a $i [concat [lindex $a $i] [lindex $b $i]]
  }
  for {set column 0} {$column < $n} {incr column} {
    set pivot $column
    for {set row $column} {$row < $n} {incr row} {
      if {abs([lindex $a $row $column]) > abs([lindex $a $pivot $column])} {
        set pivot $row
      }
    }
    set swap [lindex $a $column]
    lset a $column [lindex $a $pivot]
    lset a $pivot $swap
    set head [lindex $a $column $column]
    if {$head == 0} {
      error "singular system"
    }
    for {set row 0} {$row < $n} {incr row} {
      if {$row == $column} {
        continue
      }
      set factor [expr {[lindex $a $row $column] / $head}]
      for {set k $column} {$k <= $n} {incr k} {
        lset a $row $k [expr {[lindex $a $row $k] - $factor * [lindex $a $column $k]}]
      }
    }
  }
  set x {}
  for {set i 0} {$i < $n} {incr i} {
    lappend x [expr {[lindex $a $i $n] / [lindex $a $i $i]}]
  }
  return $x
}

# Lawson and Hanson's active set, on the normal equations
proc nnls {gram moment} {
  set n [llength $moment]
  set x [lrepeat $n 0.0]
  set free {}
  set scale 0.0
  foreach value $moment {
    set scale [expr {max($scale, abs($value))}]
  }
  for {set round 0} {$round < 3 * $n} {incr round} {
    set best -1
    set best_gradient [expr {1e-12 * $scale}]
    for {set i 0} {$i < $n} {incr i} {
      set gradient [lindex $moment $i]
      for {set j 0} {$j < $n} {incr j} {
        set gradient [expr {$gradient - [lindex $gram $i $j] * [lindex $x $j]}]
      }
      if {$i ni $free && $gradient > $best_gradient} {
        set best $i
        set best_gradient $gradient
      }
    }
    if {$best < 0} {
      break
    }
    lappend free $best
    while {1} {
      set sub_gram {}
      set sub_moment {}
      foreach i $free {
        set row {}
        foreach j $free {
          lappend row [lindex $gram $i $j]
        }
        lappend sub_gram $row
        lappend sub_moment [lindex $moment $i]
      }
      set z [lrepeat $n 0.0]
      foreach i $free value [solve $sub_gram $sub_moment] {
        lset z $i $value
      }
      set step 1.0
      foreach i $free {
        if {[lindex $z $i] <= 0} {
          set step [expr {min($step, [lindex $x $i] / ([lindex $x $i] - [lindex $z $i]))}]
        }
      }
      for {set i 0} {$i < $n} {incr i} {
        lset x $i [expr {[lindex $x $i] + $step * ([lindex $z $i] - [lindex $x $i])}]
      }
      if {$step == 1.0} {
        break
      }
      set kept {}
      foreach i $free {
        if {[lindex $x $i] > 1e-12} {
          lappend kept $i
        } else {
          lset x $i 0.0
        }
      }
      set free $kept
    }
  }
  return $x
}

# Square root of the spread of the eigenvalues of the normalized normal matrix, by Jacobi rotations
proc condition {gram} {
  set n [llength $gram]
  set a $gram
  for {set i 0} {$i < $n} {incr i} {
    for {set j 0} {$j < $n} {incr j} {
      lset a $i $j [expr {[lindex $gram $i $j] / sqrt([lindex $gram $i $i] * [lindex $gram $j $j])}]
    }
  }
  for {set sweep 0} {$sweep < 50} {incr sweep} {
    set off 0.0
    for {set p 0} {$p < $n} {incr p} {
      for {set q [expr {$p + 1}]} {$q < $n} {incr q} {
        set off [expr {$off + [lindex $a $p $q] ** 2}]
      }
    }
    if {$off < 1e-20} {
      break
    }
    for {set p 0} {$p < $n} {incr p} {
      for {set q [expr {$p + 1}]} {$q < $n} {incr q} {
        set apq [lindex $a $p $q]
        if {abs($apq) < 1e-30} {
          continue
        }
        set theta [expr {([lindex $a $q $q] - [lindex $a $p $p]) / (2.0 * $apq)}]
        set t [expr {($theta >= 0 ? 1.0 : -1.0) / (abs($theta) + sqrt($theta * $theta + 1.0))}]
        set c [expr {1.0 / sqrt($t * $t + 1.0)}]
        set s [expr {$t * $c}]
        for {set k 0} {$k < $n} {incr k} {
          set akp [lindex $a $k $p]
          set akq [lindex $a $k $q]
          lset a $k $p [expr {$c * $akp - $s * $akq}]
          lset a $k $q [expr {$s * $akp + $c * $akq}]
        }
        for {set k 0} {$k < $n} {incr k} {
          set apk [lindex $a $p $k]
          set aqk [lindex $a $q $k]
          lset a $p $k [expr {$c * $apk - $s * $aqk}]
          lset a $q $k [expr {$s * $apk + $c * $aqk}]
        }
      }
    }
  }
  set low Inf
  set high 0.0
  for {set i 0} {$i < $n} {incr i} {
    set low [expr {min($low, [lindex $a $i $i])}]
    set high [expr {max($high, [lindex $a $i $i])}]
  }
  if {$low <= 0} {
    return Inf
  }
  return [expr {sqrt($high / $low)}]
}

# FIT
set min_nets 20       ;# nets that run mostly on a layer, fewest for its fit
set mostly 0.75       ;# share of a net's layer estimate that makes it a net of that layer
set max_condition 30.0

# Gives the ratios, the condition number and the one-layer sums by layer
proc fit {quantity} {
  global fit_layers signal_nets mostly
  upvar #0 ${quantity}_platform whole ${quantity}_fixed fixed ${quantity}_extracted extracted
  set n [llength $fit_layers]
  set gram [lrepeat $n [lrepeat $n 0.0]]
  set moment [lrepeat $n 0.0]
  set one_layer [dict create]
  foreach layer $fit_layers {
    dict set one_layer $layer {0 0.0 0.0}
  }
  foreach net $signal_nets {
    set weight [expr {1.0 / $whole($net)}]
    set target [expr {$extracted($net) - $fixed($net)}]
    set parts {}
    foreach layer $fit_layers {
      set part [set ::${quantity}_${layer}($net)]
      lappend parts $part
      if {$part >= $mostly * ($whole($net) - $fixed($net))} {
        lassign [dict get $one_layer $layer] count sum_extracted sum_estimate
        dict set one_layer $layer [list [incr count] [expr {$sum_extracted + $target}] \
          [expr {$sum_estimate + $whole($net) - $fixed($net)}]]
      }
    }
    for {set i 0} {$i < $n} {incr i} {
      set part_i [lindex $parts $i]
      lset moment $i [expr {[lindex $moment $i] + $weight * $part_i * $target}]
      for {set j 0} {$j < $n} {incr j} {
        lset gram $i $j [expr {[lindex $gram $i $j] + $weight * $part_i * [lindex $parts $j]}]
      }
    }
  }
  list [nnls $gram $moment] [condition $gram] $one_layer
}

# Weighted rms misfit of the signal nets at the platform's values and at the given ratios
proc residual {quantity ratios} {
  global fit_layers signal_nets
  upvar #0 ${quantity}_platform whole ${quantity}_fixed fixed ${quantity}_extracted extracted
  set before 0.0
  set after 0.0
  foreach net $signal_nets {
    set weight [expr {1.0 / $whole($net)}]
    set estimate $fixed($net)
    foreach layer $fit_layers ratio $ratios {
      set estimate [expr {$estimate + $ratio * [set ::${quantity}_${layer}($net)]}]
    }
    set before [expr {$before + $weight * ($whole($net) - $extracted($net)) ** 2}]
    set after [expr {$after + $weight * ($estimate - $extracted($net)) ** 2}]
  }
  set count [llength $signal_nets]
  list [expr {sqrt($before / $count)}] [expr {sqrt($after / $count)}]
}

puts "nets: [array size cap_platform] estimated, $matched in the SPEF, [llength $signal_nets] signal nets fitted,\
  [llength $clock_nets] clock nets"
set chosen [dict create]
foreach quantity {cap res} {
  lassign [fit $quantity] ratios condition one_layer
  set fallback [expr {$condition > $max_condition || 0.0 in $ratios}]
  set used {}
  foreach layer $fit_layers ratio $ratios {
    lassign [dict get $one_layer $layer] count sum_extracted sum_estimate
    if {$count < $min_nets} {
      fail "$layer: only $count nets run mostly on it ($quantity), $min_nets needed"
    }
    set single [expr {$sum_extracted / $sum_estimate}]
    lappend used [expr {$fallback ? $single : $ratio}]
    dict set chosen $quantity $layer [lindex $used end]
    dict set one_layer $layer [list $count $single]
  }
  lassign [residual $quantity $used] before after
  dict set report $quantity [list $ratios $condition $before $after $one_layer $fallback]
}

# TABLE
set unit {cap fF/um res kohm/um}
set column {cap 2 res 1}
foreach quantity {cap res} {
  lassign [dict get $report $quantity] ratios condition before after one_layer fallback
  puts ""
  puts "[dict get {cap capacitance res resistance} $quantity] ([dict get $unit $quantity])"
  puts "layer\tplatform\tfitted\tratio\tfit_ratio\tone_layer_ratio\tone_layer_nets"
  foreach layer $fit_layers ratio $ratios {
    set value [lindex [dict get $platform $layer] [dict get $column $quantity]]
    set used [dict get $chosen $quantity $layer]
    lassign [dict get $one_layer $layer] count single
    puts [format "%s\t%.4e\t%.4e\t%.3f\t%.3f\t%.3f\t%d" $layer $value [expr {$value * $used}] $used $ratio $single \
      $count]
  }
  puts [format "condition number %.2f, weighted rms residual %.4g before and %.4g after%s" $condition $before \
    $after [expr {$fallback ? ", one-layer ratios taken" : ""}]]
}

set wire_report {}
foreach kind {signal clock} nets [list $signal_nets $clock_nets] {
  set sums {0.0 0.0 0.0 0.0}
  foreach net $nets {
    if {![info exists cap_placement($net)]} {
      continue
    }
    set sums [list [expr {[lindex $sums 0] + $cap_extracted($net)}] [expr {[lindex $sums 1] + $cap_placement($net)}] \
      [expr {[lindex $sums 2] + $res_extracted($net)}] [expr {[lindex $sums 3] + $res_placement($net)}]]
  }
  lassign $sums cap_sum cap_estimate res_sum res_estimate
  if {$cap_estimate > 0 && $res_estimate > 0} {
    lappend wire_report [format "%s C %.3f R %.3f" $kind [expr {$cap_sum / $cap_estimate}] \
      [expr {$res_sum / $res_estimate}]]
  }
}
puts ""
puts "placement estimate against extraction (set_wire_rc kept): [join $wire_report {, }]"

# LAYER PARASITICS FILE
# Written in the work folder, and copied to its place once the check below has passed
set written $env(RC_WORK)/layer_parasitics.tcl
set out [open $written w]
puts $out "# Generated by flow/calibrate_rc.tcl from $env(RC_DB) and $env(RC_SPEF)"
set ratio_text {}
foreach layer $fit_layers {
  lappend ratio_text [format "%s %.3f %.3f" $layer [dict get $chosen res $layer] [dict get $chosen cap $layer]]
}
puts $out "# Ratios to the platform's setRC.tcl (resistance, capacitance): [join $ratio_text {, }]"
dict for {name entry} $platform {
  lassign $entry type resistance capacitance
  if {$type eq "via"} {
    continue
  }
  if {$name in $fit_layers} {
    set resistance [expr {$resistance * [dict get $chosen res $name]}]
    set capacitance [expr {$capacitance * [dict get $chosen cap $name]}]
  }
  puts $out [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $name $resistance $capacitance]
}
dict for {kind entry} $platform_wire {
  lassign $entry resistance capacitance
  puts $out [format "set_wire_rc -%s -resistance %.5e -capacitance %.5e" $kind $resistance $capacitance]
}
dict for {name entry} $platform {
  lassign $entry type resistance
  if {$type eq "via"} {
    puts $out [format "set_layer_rc -via %s -resistance %.5e" $name $resistance]
  }
}
close $out

# CHECK
# The written file is estimated once more, so that the figures after are the estimate's own.
source $written
estimate_parasitics -global_routing -spef_file $env(RC_WORK)/estimate_fitted.spef
read_totals $env(RC_WORK)/estimate_fitted.spef cap_fitted res_fitted

puts ""
puts "net\tC_before\tC_after\tC_extracted\tR_before\tR_after\tR_extracted (fF, ohm)"
set scan_nets {}
foreach port [$block getBTerms] {
  if {[string match scan_in* [$port getName]]} {
    lappend scan_nets [[$port getNet] getName]
  }
}
foreach net [lsort -dictionary $scan_nets] {
  if {![info exists cap_extracted($net)] || ![info exists cap_fitted($net)]} {
    fail "$net is not in both the estimate and $env(RC_SPEF)"
  }
  puts [format "%s\t%.2f\t%.2f\t%.2f\t%.0f\t%.0f\t%.0f" $net $cap_platform($net) $cap_fitted($net) \
    $cap_extracted($net) $res_platform($net) $res_fitted($net) $res_extracted($net)]
}

set totals [dict create]
foreach name {cap_platform cap_fitted cap_extracted res_platform res_fitted res_extracted} {
  dict set totals $name 0.0
}
foreach net $clock_nets {
  foreach name [dict keys $totals] {
    dict set totals $name [expr {[dict get $totals $name] + [set ${name}($net)]}]
  }
}
if {[llength $clock_nets] > 0} {
  puts [format "clock nets (%d, sums)\t%.1f\t%.1f\t%.1f\t%.0f\t%.0f\t%.0f" [llength $clock_nets] \
    {*}[lmap name {cap_platform cap_fitted cap_extracted res_platform res_fitted res_extracted} {dict get $totals $name}]]
  set by_size {}
  foreach net $clock_nets {
    lappend by_size [list $cap_extracted($net) $net]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $by_size] 0 4] {
    set net [lindex $entry 1]
    puts [format "%s\t%.2f\t%.2f\t%.2f\t%.0f\t%.0f\t%.0f" $net $cap_platform($net) $cap_fitted($net) \
      $cap_extracted($net) $res_platform($net) $res_fitted($net) $res_extracted($net)]
  }
}
file copy -force $written $env(RC_OUT)
puts "CALIBRATE RC DONE: $env(RC_OUT)"

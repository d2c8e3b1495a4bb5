# INPUTS
proc fail {reason} {
  puts "SPREAD REPORT FAIL: $reason"
  exit 1
}

foreach name {SPREAD_DB SPREAD_SDC SPREAD_SPEF SPREAD_CORNER} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "missing input $name"
  }
}
set corner $env(SPREAD_CORNER)
if {$corner ni {SS FF}} {
  fail "SPREAD_CORNER is $corner, not SS or FF"
}

# MACRO SCALES
# The SRAM views are typical only. At SS the macros' delays and setup checks are scaled as the kit's flops'
# clock to output at its slowest (SPREAD_SLOW times typical), with the 5% OCV on top; at FF their delays as the
# flops' at their fastest (SPREAD_FAST), less 5%. Hold checks keep their typical value, since the kit's flops show
# no common trend in hold from TT to FF.
foreach {name low high} {SPREAD_SLOW 1.0 3.0 SPREAD_FAST 0.3 1.0} {
  if {![info exists env($name)] || ![string is double -strict $env($name)] \
    || $env($name) <= $low || $env($name) >= $high} {
    fail "$name is [expr {[info exists env($name)] ? $env($name) : {unset}}], not a scale between $low and $high"
  }
}
set late [format %.3f [expr {$env(SPREAD_SLOW) * 1.05}]]
set early [format %.3f [expr {$env(SPREAD_FAST) * 0.95}]]
set scales [dict create SS [list -late -cell_delay $late -late -cell_check $late] FF [list -early -cell_delay $early]]
set path_delay [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]

# LIBRARIES
# One corner alone, so that no delay of the other corner reaches this view.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach vt {LVT RVT SLVT} {
  foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend lib_files $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$stamp.lib.gz
  }
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set sram_masters {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256 fakeram_256x64}
foreach master $sram_masters {
  lappend lib_files $lib_dir/$master.lib
}
foreach file [concat $lib_files [list $env(SPREAD_DB) $env(SPREAD_SDC) $env(SPREAD_SPEF)]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
foreach file $lib_files {
  read_liberty $file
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
read_def $env(SPREAD_DB)

# The port budgets follow the clock arrival, so the parasitics are in before the constraints are read. They are
# read again after, since a load set by the constraints is timed wrongly until then.
read_spef $env(SPREAD_SPEF)
set ::clock_tree_built 1
read_sdc $env(SPREAD_SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPREAD_SPEF)

set macros {}
foreach cell [get_cells *] {
  if {[string match fakeram* [get_property $cell ref_name]]} {
    lappend macros $cell
  }
}
if {[llength $macros] == 0} {
  fail "no SRAM macro in $env(SPREAD_DB)"
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]

# WORST PATHS
# Over every endpoint, from the macros' clock pins and into the macros' inputs. A mode whose case analysis
# leaves the macros' paths untimed (D0 in shift) reports them as none; the design as a whole must have a path.
proc worst {args} {
  set paths [find_timing_paths -path_delay $::path_delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    if {[llength $args] == 0} {
      fail "no $::check path in the design"
    }
    return {none - -}
  }
  set path [lindex $paths 0]
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

proc report {view} {
  foreach {label selection} [list all {} "SRAM output" [list -from $::macros] "SRAM input" [list -to $::macro_inputs]] {
    lassign [worst {*}$selection] slack start end
    puts [format "%s\t%s\t%s\t%s\t%s\t%s\t%s" $::corner $::check $view $label $slack $start $end]
  }
}

puts "corner\tcheck\tview\tpaths\tslack_ps\tstartpoint\tendpoint"
report typical
foreach {side kind value} [dict get $scales $corner] {
  set_timing_derate $side $kind $value [get_lib_cells */fakeram*]
}
report scaled
puts "SPREAD REPORT DONE: [llength $macros] macros, delays scaled by [lindex [dict get $scales $corner] 2]"

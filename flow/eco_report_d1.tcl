# LIBRARIES
# Slow corner for setup and slew, fast corner for hold.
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
read_db $env(ECO_TIMING_DB)
read_sdc $env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $env(ECO_TIMING_SPEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ENDPOINTS
# The D inputs that the change feeds, and the spare flops that hold the new registers once their
# D inputs have left the tie nets. In D0 those flops are still free.
set endpoints {}
foreach name {u_verdict.out_pass u_regs.irq_q u_axi.rdata_q[1] u_axi.rdata_q[2] u_axi.rdata_q[10]} {
  dict set endpoints $name {}
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [regsub {\$.*$} [$inst getName] {}]]
  if {[dict exists $endpoints $name]} {
    dict set endpoints $name $inst
  }
}
set flop_outputs {}
set map [open $env(ECO_REGISTERS)]
foreach line [split [string trim [read $map]] \n] {
  lassign [split $line \t] name cell
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "no cell $cell for $name"
  }
  set data [[$inst findITerm D] getNet]
  if {[regexp {^spare_(\d+)_flop$} $cell -> index] && [$data getName] eq "spare_${index}_low"} {
    set inst {}
  } else {
    lappend flop_outputs [[[$inst findITerm QN] getNet] getName]
  }
  dict set endpoints "$name ($cell)" $inst
}
close $map

set table [open $env(ECO_TIMING_TABLE) w]
puts $table $env(ECO_TIMING_LABEL)
puts $table [format "%-58s %12s %12s" "D input" "setup SS ps" "hold FF ps"]
dict for {name inst} $endpoints {
  if {$inst eq ""} {
    if {![string match *spare_* $name]} {
      error "no register $name in the layout"
    }
    puts $table [format "%-58s %12s %12s" $name "not used" "not used"]
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner SS] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner FF] 0] slack]
  puts $table [format "%-58s %12.1f %12.1f" $name $setup $hold]
  report_checks -to $pin -path_delay max -corner SS -fields {cap slew} -digits 1
}

# NEW NETS
# Routed length, load and the worst slew at SS on every net that the change made, and on the outputs
# of the spare flops that it put to use.
set nets [concat [lsort [get_nets -quiet d1_*]] [get_nets -quiet $flop_outputs]]
if {[llength $nets] > 0} {
  puts $table [format "%-28s %10s %10s %12s" "net" "wire um" "load fF" "slew SS ps"]
  foreach net $nets {
    set name [get_full_name $net]
    set wire [[$block findNet $name] getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    set slew 0.0
    foreach pin [get_pins -of_objects $net] {
      foreach value [get_property $pin slew_max] {
        set slew [expr {max($slew, $value)}]
      }
    }
    sta::redirect_string_begin
    report_net -digits 2 $name
    if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} [sta::redirect_string_end] -> load]} {
      error "no capacitance for $name"
    }
    puts $table [format "%-28s %10.1f %10s %12.1f" $name $length $load $slew]
  }
}
close $table

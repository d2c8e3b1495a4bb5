# LIBRARIES
# Slow corner for setup, fast corner for hold.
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
read_spef $env(ECO_TIMING_SPEF)
set block [ord::get_db_block]

# ENDPOINTS
# The D inputs that the metal-only change feeds, and the spare flop that holds
# the empty-set flag once its D input has left the tie net.
set endpoints {}
foreach name {u_verdict.out_pass flag u_regs.irq_q u_axi.rdata_q[2] u_axi.rdata_q[8]} {
  dict set endpoints $name {}
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [regsub {\$.*$} [$inst getName] {}]]
  if {[dict exists $endpoints $name]} {
    dict set endpoints $name $inst
  }
  if {[regexp {^spare_(\d+)_flop$} [$inst getName] -> index]} {
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [$data getName] ne "spare_${index}_low"} {
      dict set endpoints flag $inst
    }
  }
}

set table [open $env(ECO_TIMING_TABLE) w]
puts $table [format "%-34s %12s %12s" "D input" "setup SS ps" "hold FF ps"]
dict for {name inst} $endpoints {
  if {$inst eq ""} {
    puts $table [format "%-34s %12s %12s" $name - -]
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes SS] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes FF] 0] slack]
  if {$name eq "flag"} {
    set name "[$inst getName] (empty-set flag)"
  }
  puts $table [format "%-34s %12.1f %12.1f" $name $setup $hold]
  report_checks -to $pin -path_delay max -scenes SS -fields {cap slew} -digits 1
}
close $table

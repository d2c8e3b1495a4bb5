proc fail {reason} {
  puts "ERROR global route trial: $reason"
  exit 1
}

# INPUTS
foreach name {TRIAL_DB TRIAL_SDC TRIAL_LAYER_RC TRIAL_ITERATIONS TRIAL_DIR} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "missing input $name"
  }
}
foreach file [list $env(TRIAL_DB) $env(TRIAL_SDC) $env(TRIAL_LAYER_RC)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
file mkdir $env(TRIAL_DIR)

# LIBRARIES
# Both corners, read as the flow's stage reads them.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners WC BC
foreach {corner tag} {WC SS BC FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$stamp.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_256x256 fakeram_256x64} {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# DESIGN
# The flow's global route stage on a tree database, with the layers and adjustments that the database keeps
# and the given per-layer values.
read_db $env(TRIAL_DB)
read_sdc $env(TRIAL_SDC)
source $env(TRIAL_LAYER_RC)
pin_access

# GLOBAL ROUTE
# A short iteration count stops the router where the flow's log printed its last figure, so that the edges
# still over can be read. The congestion is then allowed, and the database is never written back.
global_route -congestion_iterations $env(TRIAL_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $env(TRIAL_DIR)/congestion.rpt

# EDGES OVER
# Every gcell edge whose usage, blockages included, exceeds its tracks.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "no gcell grid after global route"
}
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
set table [open $env(TRIAL_DIR)/over.csv w]
puts $table "layer,column,row,x_um,y_um,tracks,usage"
set over 0
set tracks_over 0
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  for {set column 0} {$column < [llength $lines_x]} {incr column} {
    for {set row 0} {$row < [llength $lines_y]} {incr row} {
      set tracks [expr {int([$grid getCapacity $layer $column $row])}]
      set usage [expr {int([$grid getUsage $layer $column $row])}]
      if {$usage > $tracks} {
        incr over
        incr tracks_over [expr {$usage - $tracks}]
        puts $table [format "%s,%d,%d,%.2f,%.2f,%d,%d" $layer_name $column $row \
          [expr {double([lindex $lines_x $column]) / $dbu}] [expr {double([lindex $lines_y $row]) / $dbu}] \
          $tracks $usage]
      }
    }
  }
}
close $table
puts "global route trial: $tracks_over tracks over on $over gcell edges after $env(TRIAL_ITERATIONS) iterations"

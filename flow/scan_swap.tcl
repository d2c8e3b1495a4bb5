set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every DFFHQNx1 becomes an SDFHx1 of the same threshold, under the same name
# and in the same place. The reset synchronizers keep their plain flops.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_rst_c* $name]} {
    continue
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
utl::info FLW 921 "$swapped flops swapped to scan flops"

# The swap drops the exceptions that named the old flops, so the constraints
# are read again; they find the scan flops under the same names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

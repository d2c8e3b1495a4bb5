# A clock tree with two faults that the clock tree check must catch: the
# verdict pass register clocked through eight extra buffers (skew and port
# spread), and the leaf driver of the read-data registers swapped for the
# weakest buffer (clock slew).
set block [ord::get_db_block]
set db [ord::get_db]

set register ""
foreach inst [$block getInsts] {
  if {[string match u_verdict?out_pass* [$inst getName]]} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$clock_pin getAvgXY] found x y
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master "bad_clock_delay_$index"]
  set output [odb::dbNet_create $block "bad_clock_delay_net_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $output
}
$clock_pin connect $net

foreach inst [$block getInsts] {
  if {[string match u_axi?rdata_q* [$inst getName]]} {
    set leaf_net [[$inst findITerm CLK] getNet]
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] swapMaster [$db findMaster BUFx2_ASAP7_75t_R]
      }
    }
    break
  }
}

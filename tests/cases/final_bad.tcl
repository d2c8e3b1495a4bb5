# Deliberately bad layout for the final check: every cell in SLVT, the A1 endpoints' drivers slowed, and spares broken.
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_(R|L)$} $name {_SL} twin] && [set master [$db findMaster $twin]] ne "NULL"} {
    catch {$inst swapMaster $master}
  }
}
foreach pin [get_pins -of_objects [get_cells {u_verdict*pass* u_regs*irq_q* u_axi*rdata_q*}] -filter "name == D"] {
  set_timing_derate -late -cell_delay 20.0 [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

# A spare input taken off its tie, and a spare flop taken off its chain.
set spare_gate [$block findInst spare_0_nand2]
set spare_flop [$block findInst spare_1_flop]
set other_net [[[$block findInst spare_2_nand2] findITerm Y] getNet]
if {$other_net eq "NULL"} {
  set other_net [odb::dbNet_create $block bad_spare_net]
}
foreach inst [list $spare_gate $spare_flop] {
  $inst setDoNotTouch 0
}
foreach net [list $other_net [$block findNet spare_0_low] [$block findNet spare_1_low]] {
  $net setDoNotTouch 0
}
[$spare_gate findITerm A] disconnect
[$spare_gate findITerm A] connect $other_net
[$spare_flop findITerm SI] disconnect
[$spare_flop findITerm SI] connect [$block findNet spare_1_low]

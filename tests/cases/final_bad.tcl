# Deliberately bad layout for the final check: every cell in SLVT, and the A1 endpoints' drivers slowed.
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

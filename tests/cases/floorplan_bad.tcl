# A placed design with three faults that the floorplan check must catch: a
# macro mirrored about the x axis, a lookup pin on the north edge and a scan
# flop dropped from its chain.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_dp?*u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}
set die [$block getDieArea]
set north [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name lkup_valid -layer M5 -location [list 120.0 $north] -force_to_die_boundary
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 are the chip's grid and carry the block's supply pins. Straps under
# 0.5 um need only 0.04 um of spacing, so 0.48 um straps fill 92% of each layer.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 0.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays here break the cut spacing rules of the kit, so the
# cut pitch is given for M6 to M7 and M8 to M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAM supply pins are M4 rails across each macro. M5, M6 and M7 straps
# over every macro pick them up and join the core grid's M8. The M5 offset
# keeps every strap off the ends of the rails of all five macro widths, where
# the builder would find too little overlap for a via.
proc sram_grid {name instances m6_pitch} {
  define_pdn_grid -name $name -macro -instances $instances -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.38
  add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.3
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.128 -pitch 2.16 -offset 0.6
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid $name -layers {M7 M8}
}

# Inside the VSS bump array (75 + 100i, 75 + 100j um) no point lies farther
# than 70.7 um from a bump. Macros whose centre lies farther, at the edge of
# the die, draw their current across the macros beside them, so M6 over
# those macros is twice as dense.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bumps {}
for {set x 75.0} {$x < double([$die xMax]) / $dbu} {set x [expr {$x + 100.0}]} {
  for {set y 75.0} {$y < double([$die yMax]) / $dbu} {set y [expr {$y + 100.0}]} {
    lappend bumps [list $x $y]
  }
}
set near_macros {}
set far_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [tcl::mathfunc::min {*}[lmap bump $bumps {expr {hypot($cx - [lindex $bump 0], $cy - [lindex $bump 1])}}]]
  if {$distance > 50.0 * sqrt(2.0)} {
    lappend far_macros [$inst getName]
  } else {
    lappend near_macros [$inst getName]
  }
}
sram_grid sram $near_macros 2.16
sram_grid sram_far $far_macros 1.08

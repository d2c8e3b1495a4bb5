# Hooks are sourced inside a procedure; the procedures below share these.
global die_ux die_uy

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# Ports of one group are spread evenly over a stretch of one edge, in the
# order given, with bus bits from the highest index down.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
        regexp {\[(\d+)\]$} $name -> index
        if {![info exists index]} {
          set index 0
        }
        lappend bits [list $index $name]
        unset index
      }
    }
    if {![llength $bits]} {
      utl::error FLW 911 "no port matches $pattern"
    }
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

proc place_group {edge layer from to patterns} {
  global die_ux die_uy
  set names [port_names $patterns]
  set pitch [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_ux $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_uy] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# CLOCKS AND RESETS
# The chip's clock spine passes the southwest corner, under column 1.
place_group south M5 4.0 16.0 {clk_core rst_core_n clk_ctrl rst_ctrl_n}

# LOOKUP REQUEST
# West edge, crossing column 1 above the macro pins into channel A.
place_group west M6 32.0 [expr {$die_uy - 6.0}] {lkup_valid lkup_ready lkup_family lkup_mode lkup_iif lkup_tag lkup_addr}

# VERDICT
# East edge, crossing the east column from the verdict registers at the east end of the last channel.
place_group east M6 [expr {$die_uy / 2 - 20.0}] [expr {$die_uy / 2 + 20.0}] {vrd_valid vrd_pass vrd_tag}

# AXI4-LITE AND INTERRUPT
# South edge under columns 2 to 6, beside the south band. A floorplan with its
# control logic elsewhere gives the stretch in um as PINS_AXI_SPAN.
set axi_span [list 40.0 [expr {$die_ux * 0.65}]]
if {[info exists ::env(PINS_AXI_SPAN)]} {
  set axi_span $::env(PINS_AXI_SPAN)
}
place_group south M5 {*}$axi_span {
  s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
  s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr
  s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp irq
}

# SCAN
place_group north M7 [expr {$die_ux * 0.2}] [expr {$die_ux * 0.8}] {scan_en scan_in scan_out}

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 912 "port [$bterm getName] has no pin"
  }
}

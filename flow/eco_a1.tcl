read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

# REGISTERS
# Registers keep their RTL names with the cell type after a '$' (u_regs.irq_q$_DFF_P_),
# and the database escapes the brackets of a bus bit.
proc register_name {inst} {
  return [string map {\\ {}} [regsub {\$.*$} [$inst getName] {}]]
}
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict lappend registers [register_name $inst] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    utl::error FLW 951 "no single register $name in the layout"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 952 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The clock port behind a clock pin, through the tree's buffers and inverters.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# SPARE CLUSTERS
# A spare is free while every input is on its cluster's tie net and its output
# drives nothing. A flop counts by its D input, since SI, SE and CLK serve scan.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index kind]} {
    dict set clusters $index $kind $inst
  }
}
utl::info FLW 953 "[dict size $clusters] spare clusters in [file tail $::env(ECO_DB_IN)]"

proc is_free {index kind} {
  set inst [dict get $::clusters $index $kind]
  set tie "spare_${index}_low"
  if {$kind eq "flop"} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [$net getName] eq $tie}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc cluster_center {index} {
  set sum_x 0.0
  set sum_y 0.0
  dict for {kind inst} [dict get $::clusters $index] {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [dict size [dict get $::clusters $index]]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Each change takes the nearest cluster to its register that has every kind it
# asks for free; a flop must also sit on a leaf of the register's own clock.
# The closest pair of change and cluster is settled first, so that changes
# next to one another do not take a far cluster for the sake of an early one.
proc usable {index kinds domain} {
  set cells [dict get $::clusters $index]
  foreach kind $kinds {
    if {![dict exists $cells $kind] || ![is_free $index $kind]} {
      return 0
    }
    if {$kind eq "flop" && [clock_port [dict get $cells flop]] ne $domain} {
      return 0
    }
  }
  return 1
}

proc assign_clusters {changes} {
  set assigned {}
  set taken {}
  while {[dict size $assigned] < [llength $changes] / 3} {
    set best ""
    set best_distance 1e9
    foreach {label near kinds} $changes {
      if {[dict exists $assigned $label]} {
        continue
      }
      lassign [center $near] x y
      set domain [clock_port $near]
      foreach index [dict keys $::clusters] {
        if {[dict exists $taken $index] || ![usable $index $kinds $domain]} {
          continue
        }
        lassign [cluster_center $index] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best [list $label $index $near $kinds]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 954 "no free spare cluster left for [expr {[llength $changes] / 3 - [dict size $assigned]}] changes"
    }
    lassign $best label index near kinds
    dict set assigned $label $index
    dict set taken $index 1
    puts $::report [format "cluster %-3s %-12s %-24s %-22s %5.1f um" $index $label [register_name $near] $kinds $best_distance]
  }
  return $assigned
}

# REWIRING
# Spares and their tie nets were made dont_touch with the clusters; the flag is
# lifted for the edit and set again after it.
set touched {}
set dont_touch {}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::dont_touch $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    utl::error FLW 955 "net $name already exists"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc drive {spare pin name} {
  set net [new_net $name]
  connect $spare $pin $net
  return $net
}

# The old D net keeps its driver and now feeds the spare gate; a new net runs
# from the gate to the register.
proc replace_data {register spare pin name} {
  set old [pin_net $register D]
  set net [drive $spare $pin $name]
  connect $register D $net
  puts $::report [format "D     %-28s %s -> %s" [$register getName] [$old getName] $name]
  return $old
}

proc spare {index kind} {
  return [dict get $::clusters $index $kind]
}

# LAYOUT BEFORE THE CHANGE
# Every cell's master, place and orientation, and the encoding of every wire.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
proc wire_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set state [$net getName] {}
      continue
    }
    set code {}
    for {set i 0} {$i < [$wire count]} {incr i} {
      lappend code [$wire getOpcode $i] [$wire getData $i]
    }
    dict set state [$net getName] $code
  }
  return $state
}
set cells_before [cell_state]
set wires_before [wire_state]

# The signal layers are those that the routed database keeps from its flow.
set tech [[ord::get_db] getTech]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $bottom_layer-$top_layer
global_route -start_incremental

# CLUSTERS
set pass_flop [register u_verdict.out_pass]
set event_flop [register u_counters.ev_empty_q]
set irq_flop [register u_regs.irq_q]
set rdata2_flop [register {u_axi.rdata_q[2]}]
set rdata8_flop [register {u_axi.rdata_q[8]}]
set cluster [assign_clusters [list \
  verdict $pass_flop {mux} \
  flag $event_flop {inv nand2 nor2 mux flop} \
  irq $irq_flop {inv nor2 mux} \
  rdata2 $rdata2_flop {nor2 mux} \
  rdata8 $rdata8_flop {nor2 mux}]]

# VERDICT
# Set 0 fails in loose mode too: pass' = pass & ~(null_route & mode[1]). The
# check registers give null_route and mode[1] inverted on QN, so one AO22 takes
# the old D twice: D = (D_old & ~null_route) | (D_old & ~mode[1]).
set index [dict get $cluster verdict]
set mux [spare $index mux]
set pass_old [replace_data $pass_flop $mux Y a1_vrd_pass_d]
connect $mux A1 $pass_old
connect $mux A2 [pin_net [register u_set.check_null_route] QN]
connect $mux B1 $pass_old
connect $mux B2 [pin_net [register {u_set.check_mode[1]}] QN]

# EMPTY-SET FLAG
# flag' = ~core_rst & (event | flag & ~clear). The event and the clear come
# inverted on QN and are turned back by the INV and by the NAND2 with both
# inputs on one net. The flop holds the flag in true form, so its QN is ~flag.
set index [dict get $cluster flag]
set flag_flop [spare $index flop]
set core_reset_n [pin_net [register u_rst_core.stage2] QN]
set clear_n [pin_net [register u_regs.write_irq_status_q] QN]
set flag_n [pin_net $flag_flop QN]

set inv [spare $index inv]
connect $inv A [pin_net $event_flop QN]
set event [drive $inv Y a1_empty_event]

set nand2 [spare $index nand2]
connect $nand2 A $clear_n
connect $nand2 B $clear_n
set clear [drive $nand2 Y a1_empty_clear]

set nor2 [spare $index nor2]
connect $nor2 A $flag_n
connect $nor2 B $clear
set hold [drive $nor2 Y a1_empty_hold]

set mux [spare $index mux]
connect $mux A1 $event
connect $mux A2 $core_reset_n
connect $mux B1 $hold
connect $mux B2 $core_reset_n
replace_data $flag_flop $mux Y a1_empty_next
puts $report "flag  [$flag_flop getName] on [clock_port $flag_flop], QN [$flag_n getName]"

# The spare flop keeps its name, so the RTL register that it now holds is
# written down for the equivalence check.
set registers_file [open $::env(ECO_REGISTERS) w]
puts $registers_file "u_counters.empty_seen_q\t[$flag_flop getName]"
close $registers_file

# INTERRUPT
# irq' = D_old | flag & ~ctrl_rst. The control reset is taken off its
# synchronizer's QN, and the flag term is shared with read data bit 2.
set index [dict get $cluster irq]
set inv [spare $index inv]
connect $inv A [pin_net [register u_rst_ctrl.stage2] QN]
set ctrl_reset [drive $inv Y a1_ctrl_reset]

set nor2 [spare $index nor2]
connect $nor2 A $flag_n
connect $nor2 B $ctrl_reset
set flag_ctrl [drive $nor2 Y a1_empty_flag_ctrl]

set mux [spare $index mux]
set irq_old [replace_data $irq_flop $mux Y a1_irq_d]
connect $mux A1 $irq_old
connect $mux A2 $irq_old
connect $mux B1 $flag_ctrl
connect $mux B2 $flag_ctrl

# READ DATA BIT 2
# rdata[2]' = D_old | read_irq_status & read_step & flag & ~ctrl_rst.
set read_step_n [pin_net [register u_axi.read_step_q] QN]
set index [dict get $cluster rdata2]
set nor2 [spare $index nor2]
connect $nor2 A [pin_net [register u_regs.read_irq_status_q] QN]
connect $nor2 B $read_step_n
set read_irq_status [drive $nor2 Y a1_read_irq_status]

set mux [spare $index mux]
set rdata2_old [replace_data $rdata2_flop $mux Y a1_rdata2_d]
connect $mux A1 $rdata2_old
connect $mux A2 $rdata2_old
connect $mux B1 $read_irq_status
connect $mux B2 $flag_ctrl

# READ DATA BIT 8
# STATUS.revision: rdata[8]' = D_old | read_status & read_step & ~ctrl_rst.
set index [dict get $cluster rdata8]
set nor2 [spare $index nor2]
connect $nor2 A [pin_net [register u_regs.read_status_q] QN]
connect $nor2 B $read_step_n
set read_status [drive $nor2 Y a1_read_status]

set mux [spare $index mux]
set rdata8_old [replace_data $rdata8_flop $mux Y a1_rdata8_d]
connect $mux A1 $rdata8_old
connect $mux A2 $rdata8_old
connect $mux B1 $read_status
connect $mux B2 [pin_net [register u_rst_ctrl.stage2] QN]

# REROUTE
# Only the nets whose pins changed lose their wires; the router keeps the rest.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
foreach object $dont_touch {
  $object setDoNotTouch 1
}

# CELLS KEPT
# A metal-only change adds, removes, moves and resizes nothing.
set cells_after [cell_state]
if {[dict size $cells_after] != [dict size $cells_before]} {
  utl::error FLW 956 "cell count changed from [dict size $cells_before] to [dict size $cells_after]"
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    utl::error FLW 957 "cell $name changed"
  }
}

# NETS REROUTED
set rerouted {}
dict for {name code} [wire_state] {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $code} {
    lappend rerouted $name
  }
}
puts $report "nets touched [dict size $touched]: [lsort [dict keys $touched]]"
puts $report "nets rerouted [llength $rerouted]: [lsort $rerouted]"
close $report

write_db $::env(ECO_DB_OUT)

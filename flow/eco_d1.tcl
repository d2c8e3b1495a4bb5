read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

# REGISTERS
# Registers keep their RTL names with the cell type after a '$', and the database escapes the
# brackets of a bus bit.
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
    utl::error FLW 961 "no single register $name in the layout"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 962 "[$inst getName]/$pin is not connected"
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
# A spare is free while every input is on its cluster's tie net and its output drives
# nothing. A flop counts by its D input, since SI, SE and CLK serve scan.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index kind]} {
    dict set clusters $index $kind $inst
  }
}
utl::info FLW 964 "[dict size $clusters] spare clusters in [file tail $::env(ECO_DB_IN)]"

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

# Each change names a point, the clock that its flop must sit on, and the kinds it needs,
# and takes the nearest cluster that has them all free. The closest pair of change and
# cluster is settled first, so that neighbouring changes do not push one another far.
set taken {}
proc assign_clusters {changes} {
  set assigned {}
  while {[dict size $assigned] < [llength $changes] / 4} {
    set best ""
    set best_distance 1e9
    foreach {label point domain kinds} $changes {
      if {[dict exists $assigned $label]} {
        continue
      }
      lassign $point x y
      foreach index [dict keys $::clusters] {
        if {[dict exists $::taken $index] || ![usable $index $kinds $domain]} {
          continue
        }
        lassign [cluster_center $index] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best [list $label $index $kinds]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 965 "no free spare cluster left for [expr {[llength $changes] / 4 - [dict size $assigned]}] changes"
    }
    lassign $best label index kinds
    dict set assigned $label $index
    dict set ::taken $index 1
    puts $::report [format "cluster %-3s %-14s %-34s %5.1f um" $index $label $kinds $best_distance]
  }
  return $assigned
}

# REWIRING
# Spares and their tie nets were made dont_touch with the clusters; the flag is lifted for
# the edit and set again after it.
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

set new_nets {}
proc drive {spare pin name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    utl::error FLW 966 "net $name already exists"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  connect $spare $pin $net
  lappend ::new_nets $name
  return $net
}

# The old D net keeps its driver and now feeds the spare gate; a new net runs from the gate
# to the register.
proc replace_data {register spare pin name} {
  set old [pin_net $register D]
  set net [drive $spare $pin $name]
  connect $register D $net
  puts $::report [format "D     %-36s %s -> %s" [$register getName] [$old getName] $name]
  return $old
}

proc spare {index kind} {
  return [dict get $::clusters $index $kind]
}

# LAYOUT BEFORE THE CHANGE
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

set tech [[ord::get_db] getTech]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $bottom_layer-$top_layer
global_route -start_incremental

# REGISTERS THAT THE CHANGE READS OR FEEDS
set pass_flop [register u_verdict.out_pass]
set irq_flop [register u_regs.irq_q]
set enable_flop [register u_regs.enable_q]
set rdata1_flop [register {u_axi.rdata_q[1]}]
set rdata2_flop [register {u_axi.rdata_q[2]}]
set rdata10_flop [register {u_axi.rdata_q[10]}]
set read_null_flop [register u_set.read_null_route]
set check_null_flop [register u_set.check_null_route]
set core_domain [clock_port $read_null_flop]
set ctrl_domain [clock_port $enable_flop]

set sum_x 0.0
set sum_y 0.0
for {set bit 1} {$bit <= 8} {incr bit} {
  lassign [center [register "u_leaf.value\[$bit\]"]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set value_point [list [expr {$sum_x / 8}] [expr {$sum_y / 8}]]

# CLUSTERS
set cluster [assign_clusters [list \
  decode_a     $value_point                    $core_domain {nand2 nor2 mux} \
  decode_b     $value_point                    $core_domain {nand2 nor2} \
  flag_read    [center $read_null_flop]        $core_domain {nand2 aoi21 mux flop} \
  flag_check   [center $check_null_flop]       $core_domain {nand2 mux inv flop} \
  verdict      [center $pass_flop]             $core_domain {mux} \
  default_fail [center $enable_flop]           $ctrl_domain {flop mux nor2 aoi21 inv} \
  irq_mask     [center $enable_flop]           $ctrl_domain {flop mux nor2 inv} \
  rdata1       [center $rdata1_flop]           $ctrl_domain {aoi21 nor2 mux inv} \
  rdata2       [center $rdata2_flop]           $ctrl_domain {nor2 mux} \
  rdata10      [center $rdata10_flop]          $ctrl_domain {nor2 mux} \
  irq          [center $irq_flop]              $ctrl_domain {inv nor2}]]

# Nets that several changes share
set ctrl_reset_n [pin_net [register u_rst_ctrl.stage2] QN]
set read_step_n [pin_net [register u_axi.read_step_q] QN]

# SET-1 FLAG
# flag = active & route & (value[8:1] == 0) & value[0], formed as D0 forms the null-route flag.
# route (value[11:9] == 0) is the AND3 that already feeds u_set.read_route. The value and mode
# registers give QN, so a NAND2 of two QN is low when both bits are 0, and active & value[0] is
# AOI21(~mode[1], ~mode[0], ~value[0]). An AO22 with both halves on the same pair is an AND2, so
# no spare input stays on its tie net.
proc value_n {bit} {
  return [pin_net [register "u_leaf.value\[$bit\]"] QN]
}
proc mode_n {bit} {
  return [pin_net [register "u_leaf.value_mode\[$bit\]"] QN]
}

# The route term: the AND3 of the three QN that feeds read_route through two inverters.
set route ""
set data [pin_net [register u_set.read_route] D]
for {set depth 0} {$depth < 4 && $route eq ""} {incr depth} {
  set source ""
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq ""} {
    utl::error FLW 967 "no driver on [$data getName]"
  }
  if {[string match AND3* [[$source getMaster] getName]]} {
    set inputs {}
    foreach pin {A B C} {
      set input [pin_net $source $pin]
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend inputs [register_name [$iterm getInst]]
        }
      }
    }
    if {[lsort $inputs] ne [lsort {u_leaf.value[9] u_leaf.value[10] u_leaf.value[11]}]} {
      utl::error FLW 968 "the AND3 before u_set.read_route reads $inputs"
    }
    set route [pin_net $source Y]
  } else {
    set data [pin_net $source A]
  }
}
if {$route eq ""} {
  utl::error FLW 969 "no route term found before u_set.read_route"
}
puts $report "route term [$route getName] (value\[11:9\] == 0)"

proc and2 {gate first second name} {
  connect $gate A1 $first
  connect $gate A2 $second
  connect $gate B1 $first
  connect $gate B2 $second
  return [drive $gate Y $name]
}

set index_a [dict get $cluster decode_a]
set index_b [dict get $cluster decode_b]
set index [dict get $cluster flag_read]
set index_check [dict get $cluster flag_check]
set pairs {}
foreach {cluster_index high low} [list $index_a 8 7 $index_b 6 5 $index 4 3 $index_check 2 1] {
  set gate [spare $cluster_index nand2]
  connect $gate A [value_n $high]
  connect $gate B [value_n $low]
  lappend pairs [drive $gate Y d1_zero_${high}${low}_n]
}
set gate [spare $index_a nor2]
connect $gate A [lindex $pairs 0]
connect $gate B [lindex $pairs 1]
set zero_high [drive $gate Y d1_zero_8_5]
set gate [spare $index_b nor2]
connect $gate A [lindex $pairs 2]
connect $gate B [lindex $pairs 3]
set zero_low [drive $gate Y d1_zero_4_1]
set zero [and2 [spare $index_a mux] $zero_high $zero_low d1_zero_8_1]

set gate [spare $index aoi21]
connect $gate A1 [mode_n 1]
connect $gate A2 [mode_n 0]
connect $gate B [value_n 0]
set active_one [drive $gate Y d1_active_one]
set route_one [and2 [spare $index_check mux] $active_one $route d1_route_one]
set flag [and2 [spare $index mux] $zero $route_one d1_default_route]

# The flag rides with the lookup on two clk_core flops, as the null-route flag does. A spare
# flop has only QN, so an INV turns the first one's output back for the second.
set read_flop [spare $index flop]
connect $read_flop D $flag
set gate [spare $index_check inv]
connect $gate A [pin_net $read_flop QN]
set read_flag [drive $gate Y d1_read_default_route]
set check_flop [spare $index_check flop]
connect $check_flop D $read_flag
set check_flag_n [pin_net $check_flop QN]
puts $report "flag  [$read_flop getName] and [$check_flop getName] on [clock_port $read_flop] and [clock_port $check_flop]"

# CONTROL BITS
# bit' = ~ctrl_rst & (load ? write_data : bit), load = write_ctrl & write_strobe[0]. The AO22
# selects between the complements, which the flops give on QN, and the NOR2 with the reset
# turns the result back. The load term is shared by both bits.
set index_fail [dict get $cluster default_fail]
set index_mask [dict get $cluster irq_mask]
set fail_flop [spare $index_fail flop]
set mask_flop [spare $index_mask flop]
set fail_n [pin_net $fail_flop QN]
set mask_n [pin_net $mask_flop QN]

# The control reset in true form, from one INV for the control bits and one for the read data,
# so that neither x1 drives the whole south band.
set gate [spare $index_fail inv]
connect $gate A $ctrl_reset_n
set ctrl_reset [drive $gate Y d1_ctrl_reset]
set gate [spare [dict get $cluster rdata1] inv]
connect $gate A $ctrl_reset_n
set read_reset [drive $gate Y d1_read_reset]

set gate [spare $index_fail aoi21]
connect $gate A1 [pin_net [register u_regs.write_ctrl_q] QN]
connect $gate A2 [pin_net [register u_regs.write_ctrl_q] QN]
connect $gate B [pin_net [register {u_regs.write_strobe_q[0]}] QN]
set load [drive $gate Y d1_ctrl_load]

set gate [spare $index_mask inv]
connect $gate A $load
set load_n [drive $gate Y d1_ctrl_load_n]

foreach {label index flop bit q_n} [list default_fail $index_fail $fail_flop 1 $fail_n \
    empty_irq_mask $index_mask $mask_flop 2 $mask_n] {
  set gate [spare $index mux]
  connect $gate A1 $load
  connect $gate A2 [pin_net [register "u_regs.write_data_q\[$bit\]"] QN]
  connect $gate B1 $load_n
  connect $gate B2 $q_n
  set next_n [drive $gate Y d1_${label}_next_n]
  set gate [spare $index nor2]
  connect $gate A $next_n
  connect $gate B $ctrl_reset
  connect $flop D [drive $gate Y d1_${label}_next]
  puts $report "$label  [$flop getName] on [clock_port $flop], QN [[pin_net $flop QN] getName]"
}

# The spare flops keep their names, so the RTL registers that they now hold are written down
# for the equivalence check.
set registers_file [open $::env(ECO_REGISTERS) w]
puts $registers_file "u_set.read_default_route\t[$read_flop getName]"
puts $registers_file "u_set.check_default_route\t[$check_flop getName]"
puts $registers_file "u_regs.default_fail_q\t[$fail_flop getName]"
puts $registers_file "u_regs.empty_irq_mask_q\t[$mask_flop getName]"
close $registers_file

# READ DATA
# rdata[k]' = D_old | read_step & read_reg & bit & ~ctrl_rst, the select terms as NOR2 of QN.
set index [dict get $cluster rdata1]
set gate [spare $index aoi21]
connect $gate A1 [pin_net [register u_regs.read_ctrl_q] QN]
connect $gate A2 [pin_net [register u_regs.read_ctrl_q] QN]
connect $gate B $read_step_n
set read_ctrl [drive $gate Y d1_read_ctrl]

foreach {label bit q_n} [list rdata1 1 $fail_n rdata2 2 $mask_n] {
  set index [dict get $cluster $label]
  set gate [spare $index nor2]
  connect $gate A $q_n
  connect $gate B $read_reset
  set value [drive $gate Y d1_ctrl_bit${bit}]
  set gate [spare $index mux]
  set flop [register "u_axi.rdata_q\[$bit\]"]
  set old [replace_data $flop $gate Y d1_rdata${bit}_d]
  connect $gate A1 $old
  connect $gate A2 $old
  connect $gate B1 $read_ctrl
  connect $gate B2 $value
}

# STATUS.default_check reads 1.
set index [dict get $cluster rdata10]
set gate [spare $index nor2]
connect $gate A [pin_net [register u_regs.read_status_q] QN]
connect $gate B $read_step_n
set read_status [drive $gate Y d1_read_status]
set gate [spare $index mux]
set old [replace_data $rdata10_flop $gate Y d1_rdata10_d]
connect $gate A1 $old
connect $gate A2 $old
connect $gate B1 $read_status
connect $gate B2 $ctrl_reset_n

# INTERRUPT
# The empty-set term of irq's AO332 takes the flag in true form on one pin, whose net also feeds
# read data bit 2. That pin alone gets flag & ~mask, as a NOR2 of the flag's QN and the mask. The
# flag's own inverter is an xp33, which a load in the next cluster would slow past the limit.
set empty_n [pin_net [register u_counters.empty_seen_q] QN]
set empty ""
foreach iterm [$empty_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    set empty [pin_net $inst Y]
  }
}
if {$empty eq ""} {
  utl::error FLW 970 "no inverter on the empty-set flag's QN"
}
set irq_gate ""
foreach iterm [[pin_net $irq_flop D] getITerms] {
  if {[$iterm isOutputSignal]} {
    set irq_gate [$iterm getInst]
  }
}
set empty_pin ""
foreach iterm [$empty getITerms] {
  if {[$iterm getInst] eq $irq_gate} {
    set empty_pin [[$iterm getMTerm] getName]
  }
}
if {$irq_gate eq "" || $empty_pin eq ""} {
  utl::error FLW 971 "the empty-set flag does not reach irq's D gate"
}
set index [dict get $cluster irq]
set gate [spare $index inv]
connect $gate A $mask_n
set mask [drive $gate Y d1_empty_irq_mask]
set gate [spare $index nor2]
connect $gate A $empty_n
connect $gate B $mask
connect $irq_gate $empty_pin [drive $gate Y d1_empty_unmasked]
puts $report "irq   [$irq_gate getName]/$empty_pin [$empty getName] -> d1_empty_unmasked"

# VERDICT AND REPEATERS
# pass' = D_old & ~(check_flag & default_fail) = AO22(D_old, ~check_flag, D_old, ~default_fail).
# default_fail crosses from the register file to the verdict through two spare INVs, each stage
# driving at most 100 um.
set index_verdict [dict get $cluster verdict]
lassign [cluster_center $index_fail] from_x from_y
lassign [cluster_center $index_verdict] to_x to_y
set repeaters [assign_clusters [list \
  repeater_1 [list [expr {$from_x + ($to_x - $from_x) / 3.0}] [expr {$from_y + ($to_y - $from_y) / 3.0}]] {} {inv} \
  repeater_2 [list [expr {$from_x + 2.0 * ($to_x - $from_x) / 3.0}] [expr {$from_y + 2.0 * ($to_y - $from_y) / 3.0}]] {} {inv}]]
set gate [spare [dict get $repeaters repeater_1] inv]
connect $gate A $fail_n
set fail_far [drive $gate Y d1_default_fail_1]
set gate [spare [dict get $repeaters repeater_2] inv]
connect $gate A $fail_far
set fail_far_n [drive $gate Y d1_default_fail_2_n]

set gate [spare $index_verdict mux]
set old [replace_data $pass_flop $gate Y d1_pass_d]
connect $gate A1 $old
connect $gate A2 $check_flag_n
connect $gate B1 $old
connect $gate B2 $fail_far_n

# REROUTE
# Only the nets whose pins changed lose their wires; the router keeps the rest.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_CONGESTION_REPORT)
write_db $::env(ECO_GRT_DB)
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
foreach object $dont_touch {
  $object setDoNotTouch 1
}

# CELLS KEPT
# A metal-only change adds, removes, moves and resizes nothing.
set cells_after [cell_state]
if {[dict size $cells_after] != [dict size $cells_before]} {
  utl::error FLW 973 "cell count changed from [dict size $cells_before] to [dict size $cells_after]"
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    utl::error FLW 974 "cell $name changed"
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

# NEW NETS
# Routed length of each new net. The repeated default_fail stages must stay within 100 um.
set over 0
foreach name [concat [list [$fail_n getName]] $new_nets] {
  set wire [[$block findNet $name] getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  puts $report [format "wire  %-28s %7.1f um" $name $length]
  if {$name in [list [$fail_n getName] d1_default_fail_1 d1_default_fail_2_n] && $length > 100.0} {
    incr over
  }
}
close $report
if {$over > 0} {
  utl::error FLW 975 "$over default_fail stages drive more than 100 um"
}

write_db $::env(ECO_DB_OUT)

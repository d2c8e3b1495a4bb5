set platform $env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256 fakeram_256x64} {
  read_lef $platform/$master.lef
}
read_def $env(IMAGE_DEF)

# VIEW
# A copy of the layout for the picture. The supply straps on M7 to M9 and the signal wires would cover the
# core, so they are removed with the fill, and the clock nets keep their wires.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  } elseif {$type ne "CLOCK" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Macro names follow their table: DP, the node and base RAMs of levels 1 to 9, the leaf and set banks.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_dp\.} $name]} {
    $inst rename DP
  } elseif {[regexp {^u_level(\d)\.memory\.u_node_ram} $name -> level]} {
    $inst rename "L$level"
  } elseif {[regexp {^u_level(\d)\.memory\.u_base_ram} $name -> level]} {
    $inst rename "L${level}_base"
  } elseif {[regexp {^u_leaf\.(?:\w+\.)?u_bank(\d)} $name -> bank]} {
    $inst rename "leaf_$bank"
  } elseif {[regexp {^u_set\.u_bank(\d)} $name -> bank]} {
    $inst rename "set_$bank"
  }
}
write_def $env(IMAGE_VIEW_DEF)

set out $env(VIEWS_DIR)
read_db $env(VIEWS_DB)

switch $env(VIEWS_STEP) {
  abstract {
    # SUPPLY STRAPS
    # The chip's grid owns M8 and M9 and joins the block's straps there, so every M8 and M9
    # strap is made a shape of its supply pin and taken out of the wiring. The abstract then
    # blocks M1 to M7 whole and leaves M8 and M9 open but for the straps. The database is
    # not saved.
    set block [ord::get_db_block]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
      foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getBlockVia]
            }
            set layer [$via getTopLayer]
          } else {
            set layer [$shape getTechLayer]
          }
          if {[$layer getName] ni {M8 M9}} continue
          if {![$shape isVia] && [$layer getName] eq "M8"} {
            odb::dbBox_create $pin $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
          odb::dbSBox_destroy $shape
        }
      }
      $pin setPlacementStatus FIRM
    }

    write_abstract_lef -bloat_occupied_layers $out/urpf.lef
  }

  model -
  constraints {
    # LIBRARIES
    # One corner a session, so that no view mixes the delays of two corners.
    set corner $env(VIEWS_CORNER)
    set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {LVT RVT SLVT} {
      foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$stamp.lib.gz
      }
      read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach master {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256 fakeram_256x64} {
      read_liberty $lib_dir/$master.lib
    }

    # PARASITICS
    # The platform has one set of extraction rules, so one extracted file serves every corner.
    read_spef $env(VIEWS_SPEF)

    # CONSTRAINTS
    # The port budgets refer to the built tree, which the mean-arrival helper must be told.
    set ::clock_tree_built 1
    read_sdc $env(VIEWS_SDC)
    set_propagated_clock [all_clocks]

    if {$env(VIEWS_STEP) eq "model"} {
      write_timing_model -library_name urpf_$corner -cell_name urpf $out/urpf_$corner.lib
    } else {
      write_sdc $out/urpf_$env(VIEWS_MODE).sdc
    }
  }

  default {
    error "unknown step $env(VIEWS_STEP)"
  }
}

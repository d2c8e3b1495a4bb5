lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
set sram_masters {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256 fakeram_256x64}

# LIBRARIES
# LVT is read first and gives the units; RVT and SLVT are offered beside it.
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $lef_dir/$master.lef
}

# CELL CHOICE
# Every register maps to DFFHQNx1, which swaps one for one to the scan flop
# SDFHx1 (both have only QN). Scan flops and clock gates come from the text.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL*}

# REGISTERS
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top urpf {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

synthesize -effort high

# REPORTS
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/urpf.v

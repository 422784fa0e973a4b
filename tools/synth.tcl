# ============================================================================
# synth.tcl : gatesyn synthesis of evansite_cfr at the slow corner
# ============================================================================

set top          evansite_cfr
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set out_dir      $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries: LVT first, then SLVT, macros last
# ----------------------------------------------------------------------------
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Flops map to DFFHQN so that the layout can swap each for an SDFH of the
# same drive. DFFHQx4 and the other flops and latches have no scan twin.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*
  *x1p*_ASAP7_* *xp*_ASAP7_*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $top -parameter NUM_GENERATORS=$::env(NUM_GENERATORS) {*}$::env(RTL_FILES)

# Logic is optimised across module borders but grouped into its modules, so
# that every cell carries the path of the unit it belongs to.
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize

report_results
report_results                 > $out_dir/synth_results.txt
report_estimate                > $out_dir/synth_estimate.txt
report_cell_usage              > $out_dir/synth_cells.txt
report_checks -path_count 20   > $out_dir/synth_paths.txt

write_netlist -flat -paths $out_dir/$top.v

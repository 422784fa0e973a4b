# ============================================================================
# extract.tcl : parasitic extraction of the final layout
# ============================================================================

# Run in OpenROAD on the final DEF. The layout tool's own extractor read
# 9% more wire capacitance than OpenROAD's with the same rules (run
# timing_correlation), so the flow extracts as sign-off does.

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeregfile_128x64} { read_lef $lef_dir/$macro.lef }
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. The platform's RC
# settings give one for each via layer, in kilohms.
set rc_settings [open $platform_dir/setRC.tcl]
set vias 0
while {[gets $rc_settings line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
    incr vias
  }
}
close $rc_settings
if {$vias == 0} { error "no via resistance found in $platform_dir/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

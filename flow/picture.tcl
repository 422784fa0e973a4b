# ============================================================================
# picture.tcl : layout picture of a stage's DEF
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
# The document picture leaves out the supply grid, which hides the cells.
set options {}
if {[info exists ::env(PICTURE_SIGNALS_ONLY)]} {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)

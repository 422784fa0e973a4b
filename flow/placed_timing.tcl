# ============================================================================
# placed_timing.tcl : placed setup slack at one grade's clock
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set sdc_file $::env(PLACED_SDC)
set out      $::env(PLACED_OUT)

read_stage place
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set channel [open $out w]
puts $channel "constraints  $sdc_file"
puts $channel [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $channel [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
close $channel
report_checks -path_delay max -group_path_count 10 -format end >> $out
report_checks -path_delay max -group_path_count 3 -digits 1 >> $out

# Parity logic: its check results and the capture register
report_checks -path_delay max -group_path_count 1 -digits 1 \
  -to [get_pins -quiet {*_check*fail_q*/D u_config.parity_error*/D u_config.table_parity_error*/D}] >> $out

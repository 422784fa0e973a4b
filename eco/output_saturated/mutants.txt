# ============================================================================
# mutants.txt : mutants of the output saturated lines
# ============================================================================
# Tab-separated: name, file, place (detect the clipped line and event the
# out_saturated line of cfr_output, block the flag's always_ff and read the
# status_value line of cfr_config), occurrence of the text within the place,
# text, replacement, and the verdict expected (killed, or listed with its
# reason in README.rst, section 5.2).
clip_high_ge	rtl/cfr_output.sv	detect	1	difference[c] > MAXIMUM	difference[c] >= MAXIMUM	killed
clip_low_le	rtl/cfr_output.sv	detect	1	difference[c] < MINIMUM	difference[c] <= MINIMUM	killed
clip_no_high	rtl/cfr_output.sv	detect	1	(difference[c] > MAXIMUM) | 		killed
clip_no_low	rtl/cfr_output.sv	detect	1	 | (difference[c] < MINIMUM)		killed
clip_and	rtl/cfr_output.sv	detect	1	) | (	) & (	killed
clip_high_inverted	rtl/cfr_output.sv	detect	1	difference[c] > MAXIMUM	difference[c] < MAXIMUM	killed
clip_low_inverted	rtl/cfr_output.sv	detect	1	difference[c] < MINIMUM	difference[c] > MINIMUM	killed
clip_high_minimum	rtl/cfr_output.sv	detect	1	> MAXIMUM	> MINIMUM	killed
clip_low_maximum	rtl/cfr_output.sv	detect	1	< MINIMUM	< MAXIMUM	killed
event_no_valid	rtl/cfr_output.sv	event	1	difference_valid & 		killed
event_valid_inverted	rtl/cfr_output.sv	event	1	difference_valid &	~difference_valid &	killed
event_no_reset	rtl/cfr_output.sv	event	1	~rst_q & 		listed
event_reset_inverted	rtl/cfr_output.sv	event	1	~rst_q	rst_q	killed
event_all	rtl/cfr_output.sv	event	1	(|clipped)	(&clipped)	killed
event_lane_0_i	rtl/cfr_output.sv	event	1	(|clipped)	clipped[0]	killed
event_lane_0	rtl/cfr_output.sv	event	1	(|clipped)	(|clipped[1:0])	killed
event_no_lane_1_q	rtl/cfr_output.sv	event	1	(|clipped)	(|clipped[2:0])	killed
event_no_lane_0_i	rtl/cfr_output.sv	event	1	(|clipped)	(|clipped[3:1])	killed
event_xor	rtl/cfr_output.sv	event	1	(|clipped)	(^clipped)	killed
reset_never	rtl/cfr_config.sv	block	1	if (rst_q)	if (1'b0)	killed
reset_ring	rtl/cfr_config.sv	block	1	if (rst_q)	if (cancel)	killed
reset_inverted	rtl/cfr_config.sv	block	1	if (rst_q)	if (~rst_q)	killed
reset_value	rtl/cfr_config.sv	block	1	output_saturated <= 1'b0;	output_saturated <= 1'b1;	killed
set_never	rtl/cfr_config.sv	block	1	if (out_saturated)	if (1'b0)	killed
set_inverted	rtl/cfr_config.sv	block	1	if (out_saturated)	if (~out_saturated)	killed
set_outside_ring_reset	rtl/cfr_config.sv	block	1	if (out_saturated)	if (out_saturated & ~ring_in_reset_q)	killed
set_value	rtl/cfr_config.sv	block	1	output_saturated <= 1'b1;	output_saturated <= 1'b0;	killed
clear_wins	rtl/cfr_config.sv	block	1	if (out_saturated)	if (out_saturated & ~((state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[5] & ~cancel))	killed
clear_value	rtl/cfr_config.sv	block	2	output_saturated <= 1'b0;	output_saturated <= 1'b1;	killed
clear_state_ne	rtl/cfr_config.sv	block	1	state == STATE_EXECUTE	state != STATE_EXECUTE	killed
clear_state_decode	rtl/cfr_config.sv	block	1	STATE_EXECUTE	STATE_DECODE	killed
clear_no_state	rtl/cfr_config.sv	block	1	(state == STATE_EXECUTE) & 		killed
clear_no_write	rtl/cfr_config.sv	block	1	command_write & 		killed
clear_read	rtl/cfr_config.sv	block	1	& command_write &	& ~command_write &	killed
clear_no_select	rtl/cfr_config.sv	block	1	register_select[STATUS] & 		killed
clear_other_register	rtl/cfr_config.sv	block	1	register_select[STATUS]	register_select[PEAKS_DROPPED]	killed
clear_no_data	rtl/cfr_config.sv	block	1	command_data[5] & 		killed
clear_bit4	rtl/cfr_config.sv	block	1	command_data[5]	command_data[4]	killed
clear_bit3	rtl/cfr_config.sv	block	1	command_data[5]	command_data[3]	killed
clear_data_inverted	rtl/cfr_config.sv	block	1	command_data[5]	~command_data[5]	killed
clear_no_cancel	rtl/cfr_config.sv	block	1	 & ~cancel)	)	killed
clear_cancel	rtl/cfr_config.sv	block	1	~cancel)	cancel)	killed
clear_or_state	rtl/cfr_config.sv	block	1	(state == STATE_EXECUTE) & command_write	(state == STATE_EXECUTE) | command_write	killed
clear_or_write	rtl/cfr_config.sv	block	1	command_write & register_select[STATUS]	command_write | register_select[STATUS]	killed
clear_or_select	rtl/cfr_config.sv	block	1	register_select[STATUS] & command_data[5]	register_select[STATUS] | command_data[5]	killed
clear_or_data	rtl/cfr_config.sv	block	1	command_data[5] & ~cancel	command_data[5] | ~cancel	killed
read_zero	rtl/cfr_config.sv	read	1	2'd0, output_saturated,	2'd0, 1'b0,	killed
read_one	rtl/cfr_config.sv	read	1	2'd0, output_saturated,	2'd0, 1'b1,	killed
read_inverted	rtl/cfr_config.sv	read	1	2'd0, output_saturated,	2'd0, ~output_saturated,	killed
read_filler	rtl/cfr_config.sv	read	1	2'd0, output_saturated,	2'd1, output_saturated,	killed
read_swapped	rtl/cfr_config.sv	read	1	output_saturated, peak_missed	peak_missed, output_saturated	killed
read_after_event	rtl/cfr_config.sv	read	1	2'd0, output_saturated,	2'd0, output_saturated | out_saturated,	killed
read_event_only	rtl/cfr_config.sv	read	1	2'd0, output_saturated,	2'd0, out_saturated,	killed

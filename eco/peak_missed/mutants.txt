# ============================================================================
# mutants.txt : mutants of the peak-missed lines of the patched cfr_config
# ============================================================================
# Tab-separated: name, place (block is the new always_ff, read the
# status_value line), occurrence of the text within the place, text,
# replacement, and the verdict expected (killed, or listed with its reason
# in README.rst, section 5.2).
reset_never	block	1	if (rst_q)	if (1'b0)	killed
reset_ring	block	1	if (rst_q)	if (cancel)	killed
reset_inverted	block	1	if (rst_q)	if (~rst_q)	killed
reset_value	block	1	peak_missed <= 1'b0;	peak_missed <= 1'b1;	killed
set_and	block	1	peak_dropped_q | peak_blocked_q	peak_dropped_q & peak_blocked_q	killed
set_xor	block	1	peak_dropped_q | peak_blocked_q	peak_dropped_q ^ peak_blocked_q	listed
set_no_dropped	block	1	peak_dropped_q | peak_blocked_q	peak_blocked_q	killed
set_no_blocked	block	1	peak_dropped_q | peak_blocked_q	peak_dropped_q	killed
set_cancelled	block	1	peak_dropped_q | peak_blocked_q	peak_cancelled_q | peak_blocked_q	killed
set_inverted	block	1	if (peak_dropped_q | peak_blocked_q)	if (~(peak_dropped_q | peak_blocked_q))	killed
set_value	block	1	peak_missed <= 1'b1;	peak_missed <= 1'b0;	killed
clear_wins	block	1	if (peak_dropped_q | peak_blocked_q)	if ((peak_dropped_q | peak_blocked_q) & ~((state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[4] & ~cancel))	listed
clear_value	block	2	peak_missed <= 1'b0;	peak_missed <= 1'b1;	killed
clear_state_ne	block	1	state == STATE_EXECUTE	state != STATE_EXECUTE	killed
clear_state_decode	block	1	STATE_EXECUTE	STATE_DECODE	killed
clear_no_state	block	1	(state == STATE_EXECUTE) & 		killed
clear_no_write	block	1	command_write & 		killed
clear_read	block	1	& command_write &	& ~command_write &	killed
clear_no_select	block	1	register_select[STATUS] & 		killed
clear_other_register	block	1	register_select[STATUS]	register_select[PEAKS_DROPPED]	killed
clear_no_data	block	1	command_data[4] & 		killed
clear_bit3	block	1	command_data[4]	command_data[3]	killed
clear_data_inverted	block	1	command_data[4]	~command_data[4]	killed
clear_no_cancel	block	1	 & ~cancel)	)	listed
clear_cancel	block	1	~cancel)	cancel)	killed
clear_or_state	block	1	(state == STATE_EXECUTE) & command_write	(state == STATE_EXECUTE) | command_write	killed
clear_or_write	block	1	command_write & register_select[STATUS]	command_write | register_select[STATUS]	killed
clear_or_select	block	1	register_select[STATUS] & command_data[4]	register_select[STATUS] | command_data[4]	killed
clear_or_data	block	1	command_data[4] & ~cancel	command_data[4] | ~cancel	killed
read_zero	read	1	3'd0, peak_missed,	3'd0, 1'b0,	killed
read_one	read	1	3'd0, peak_missed,	3'd0, 1'b1,	killed
read_inverted	read	1	3'd0, peak_missed,	3'd0, ~peak_missed,	killed
read_filler	read	1	3'd0, peak_missed,	3'd1, peak_missed,	killed
read_bit5	read	1	3'd0, peak_missed, table_refused	2'd0, peak_missed, 1'b0, table_refused	killed
read_swapped	read	1	peak_missed, table_refused	table_refused, peak_missed	killed

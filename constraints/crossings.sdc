# Clock-domain crossings
# Each is bounded by set_max_delay -ignore_clock_latency to one destination
# period, shorter than the two synchronizer stages that its control bit
# passes, and its hold check is dropped.

# Configuration bundle, clk_sys to clk_smp
# The shadow holds still from the request toggle until the acknowledge returns.
set shadow [get_cells {u_cfg_bundle.shadow*}]
set applied [get_cells {u_cfg_bundle.applied* u_cfg_bundle.start_count*}]
set_max_delay 8.928 -ignore_clock_latency -from $shadow -to $applied
# Loaded two synchronizer stages after the shadow last changed.
set_false_path -hold -from $shadow -to $applied
set request [get_cells u_cfg_bundle.request_toggle*]
set request_sync [get_cells u_cfg_bundle.u_request_sync.first_stage*]
set_max_delay 8.928 -ignore_clock_latency -from $request -to $request_sync
# Toggle into its synchronizer.
set_false_path -hold -from $request -to $request_sync
set acknowledge [get_cells u_cfg_bundle.request_seen*]
set acknowledge_sync [get_cells u_cfg_bundle.u_acknowledge_sync.first_stage*]
set_max_delay 10.0 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# Toggle into its synchronizer.
set_false_path -hold -from $acknowledge -to $acknowledge_sync
set alive [get_cells u_cfg_bundle.smp_out_of_reset*]
set alive_sync [get_cells u_cfg_bundle.u_alive_sync.first_stage*]
set_max_delay 10.0 -ignore_clock_latency -from $alive -to $alive_sync
# Level into its synchronizer.
set_false_path -hold -from $alive -to $alive_sync

# Status bundle, clk_smp to clk_sys
# The snapshot holds still from the acknowledge toggle until the next request.
set snapshot [get_cells u_status_bundle.snapshot*]
set status_copy [get_cells u_status_bundle.sys_status*]
set_max_delay 10.0 -ignore_clock_latency -from $snapshot -to $status_copy
# Loaded two synchronizer stages after the snapshot last changed.
set_false_path -hold -from $snapshot -to $status_copy
set request [get_cells u_status_bundle.request_toggle*]
set request_sync [get_cells u_status_bundle.u_request_sync.first_stage*]
set_max_delay 8.928 -ignore_clock_latency -from $request -to $request_sync
# Toggle into its synchronizer.
set_false_path -hold -from $request -to $request_sync
set acknowledge [get_cells u_status_bundle.request_seen*]
set acknowledge_sync [get_cells u_status_bundle.u_acknowledge_sync.first_stage*]
set_max_delay 10.0 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# Toggle into its synchronizer.
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Symbol crossings, clk_smp to clk_sys
# A FIFO word is written at least two synchronizer stages before the read side
# sees the write pointer that covers it.
set words [get_cells {u_sym_cdc_i.words* u_sym_cdc_q.words*}]
set read_words [get_cells {u_sym_cdc_i.rd_data* u_sym_cdc_q.rd_data*}]
set_max_delay 10.0 -ignore_clock_latency -from $words -to $read_words
# Read two synchronizer stages after the word was written.
set_false_path -hold -from $words -to $read_words
set write_gray [get_cells {u_sym_cdc_i.wr_gray* u_sym_cdc_q.wr_gray*}]
set write_gray_sync [get_cells {u_sym_cdc_i.u_wr_gray_sync.first_stage* u_sym_cdc_q.u_wr_gray_sync.first_stage*}]
set_max_delay 10.0 -ignore_clock_latency -from $write_gray -to $write_gray_sync
# Gray pointer into its synchronizer.
set_false_path -hold -from $write_gray -to $write_gray_sync
set read_gray [get_cells {u_sym_cdc_i.rd_gray* u_sym_cdc_q.rd_gray*}]
set read_gray_sync [get_cells {u_sym_cdc_i.u_rd_gray_sync.first_stage* u_sym_cdc_q.u_rd_gray_sync.first_stage*}]
set_max_delay 8.928 -ignore_clock_latency -from $read_gray -to $read_gray_sync
# Gray pointer into its synchronizer.
set_false_path -hold -from $read_gray -to $read_gray_sync

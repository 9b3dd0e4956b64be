# cdr_channel, scan shift (ps, fF)

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock crossings
# The synchronizers' crossings keep their functional bound. Each chain also crosses here,
# from its clk_core flops through a lock-up latch to its clk_ring flops, so it takes the
# same bound and no hold check in this file. Flat timing in shift times those paths with
# the top's shift constraints, where both clocks are timed together.
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# test controls
# The tester holds scan_en and test_mode high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# It also holds both resets inactive: a 5 ns tester budget on a reset could not
# meet the one-period bound of its crossing into the other clock's synchronizer.
set_case_analysis 1 [get_ports {rst_core_sync_n rst_ring_sync_n}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only: widen their arcs to 10% in place of the cells' 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# The tester's 4 ns at the top's pins, plus up to 1 ns across the top to the farthest partition.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

set core_inputs [get_ports {smp_data[*] smp_valid bc_phase[*] bc_freq[*] bc_dev[*] bc_delay[*] bc_restart bist_cmd[*] rst_core_sync_n scan_in[*]}]
set core_outputs [get_ports {edge_out[*] tie_rec[*] tie_rec_valid bist_err[*]}]
set ring_inputs [get_ports {ring_in[*] ring_in_frame rst_ring_sync_n}]
# Each chain ends on a clk_ring flop.
set ring_outputs [get_ports {ring_out[*] ring_out_frame scan_out[*]}]

set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

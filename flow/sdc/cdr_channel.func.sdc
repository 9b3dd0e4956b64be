# cdr_channel, functional mode (ps, fF)

# clocks
create_clock -name clk_core -period 888.89 [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock crossings
# The two clocks are unrelated and every crossing goes through a two-flop synchronizer:
# bound each one to a core period from the launching flop, and skip hold.
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# test controls
# Scan shift and the collars' macro bypass stay off while the channel runs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The scan inputs rest at 0 outside shift.
set_case_analysis 0 [get_ports {scan_in[*]}]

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
# Each figure is what the routed top delivers at the partition's pins, or needs from
# them, counted from the partition's own reference register, with about 20 ps left to
# the top (10 ps on the outputs' hold, 50 ps on the ring). Port budgets, section Budget
# table, gives the derivation.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# samples
# The partition pads the samples' hold itself. The top's south band under the row is
# 4.32 um tall, and a 15 ps minimum left it over 2,000 hold buffers that it could not
# route (trial t21a).
set_input_delay {*}$core -max 520 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core -min -30 [get_ports {smp_data[*] smp_valid}]

# broadcast
set_input_delay {*}$core -max 500 [get_ports {bc_phase[*] bc_freq[*] bc_dev[*] bc_delay[*] bc_restart}]
set_input_delay {*}$core -min 30 [get_ports {bc_phase[*] bc_freq[*] bc_dev[*] bc_delay[*] bc_restart}]

# BIST command
set_input_delay {*}$core -max 580 [get_ports {bist_cmd[*]}]
set_input_delay {*}$core -min 0 [get_ports {bist_cmd[*]}]

# core reset
set_input_delay {*}$core -max 275 [get_ports rst_core_sync_n]
set_input_delay {*}$core -min 20 [get_ports rst_core_sync_n]

# edge stream and records
# A negative minimum asks the partition to hold its outputs that long after its clock,
# since the top's capture registers above the north edge are clocked late.
set_output_delay {*}$core -max 380 [get_ports {edge_out[*]}]
set_output_delay {*}$core -min -75 [get_ports {edge_out[*]}]
set_output_delay {*}$core -max 180 [get_ports {tie_rec[*]}]
set_output_delay {*}$core -min -85 [get_ports {tie_rec[*]}]
set_output_delay {*}$core -max 690 [get_ports tie_rec_valid]
set_output_delay {*}$core -min -45 [get_ports tie_rec_valid]
set_output_delay {*}$core -max 480 [get_ports {bist_err[*]}]
set_output_delay {*}$core -min -80 [get_ports {bist_err[*]}]

# scan outputs
# Outside shift each chain ends on a ring-domain flop, which runs to the top's
# west pins.
set_output_delay {*}$ring -max 2350 [get_ports {scan_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[*]}]

# ring
# A hop joins two copies of this block across a channel of at most 12 um.
set_input_delay {*}$ring -max 300 [get_ports {ring_in[*] ring_in_frame}]
set_input_delay {*}$ring -min 40 [get_ports {ring_in[*] ring_in_frame}]
set_input_delay {*}$ring -max 260 [get_ports rst_ring_sync_n]
set_input_delay {*}$ring -min 35 [get_ports rst_ring_sync_n]
set_output_delay {*}$ring -max 2450 [get_ports {ring_out[*] ring_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*] ring_out_frame}]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# samples
# The top's 400 ps at its south pins, plus its input buffer and the short run up to the partition.
set_input_delay {*}$core -max 430 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core -min 0 [get_ports {smp_data[*] smp_valid}]

# broadcast and BIST command
# These leave top registers at the middle of the strip and cross up to four partition pitches.
set_input_delay {*}$core -max 500 [get_ports {bc_phase[*] bc_freq[*] bc_dev[*] bc_delay[*] bc_restart bist_cmd[*]}]
set_input_delay {*}$core -min 30 [get_ports {bc_phase[*] bc_freq[*] bc_dev[*] bc_delay[*] bc_restart bist_cmd[*]}]
set_input_delay {*}$core -max 450 [get_ports {bist_cmd[13]}]
set_input_delay {*}$core -min 30 [get_ports {bist_cmd[13]}]

# core reset
# The last stage of the top's reset tree sits right above each partition, so most of the
# period is left for the fan-out to every register.
set_input_delay {*}$core -max 200 [get_ports rst_core_sync_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_sync_n]

# records to the top
# Top registers right above the north edge take these: a short wire, a buffer and setup.
set_output_delay {*}$core -max 150 [get_ports {edge_out[*] tie_rec[*] tie_rec_valid bist_err[*]}]
set_output_delay {*}$core -min 0 [get_ports {edge_out[*] tie_rec[*] tie_rec_valid bist_err[*]}]

# scan outputs
# Outside shift each chain ends on a ring-domain flop, which runs to the top's
# west pins: half a ring period, as for a ring hop.
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[*]}]

# ring
# A hop joins two copies of this block across a channel of at most 12 um: each side gets half the period.
set_input_delay {*}$ring -max 2000 [get_ports {ring_in[*] ring_in_frame rst_ring_sync_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*] ring_in_frame rst_ring_sync_n}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out[*] ring_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*] ring_out_frame}]

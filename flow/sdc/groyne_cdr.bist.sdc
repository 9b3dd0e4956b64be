# groyne_cdr, memory self-test mode (ps, fF)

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
# Scan shift and the collars' macro bypass stay off; the self-test runs at speed through the functional clocks.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The scan inputs rest at 0 outside shift.
set_case_analysis 0 [get_ports {scan_in[*]}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# asynchronous resets
# Each reset enters a two-flop synchronizer: bound it to a core period, with no hold check.
set_max_delay 888.89 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# samples, south edge
set_input_delay {*}$core -max 400 [get_ports {smp_data[*] smp_valid[*]}]
set_input_delay {*}$core -min 0 [get_ports {smp_data[*] smp_valid[*]}]

# records, north edge
set_output_delay {*}$core -max 445 [get_ports {tie_data[*] tie_valid}]
set_output_delay {*}$core -min 0 [get_ports {tie_data[*] tie_valid}]

# ring and BIST status, west edge
set_input_delay {*}$ring -max 1600 [get_ports {ring_in[*] ring_in_frame}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*] ring_in_frame}]
set_output_delay {*}$ring -max 1600 [get_ports {ring_out[*] ring_out_frame bist_done bist_fail}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*] ring_out_frame bist_done bist_fail}]

# scan outputs, west edge
# Outside shift each scan output shows the last flop of its chain, a ring-domain
# flop, so it gets the ring's budget like the other west-edge outputs.
set_output_delay {*}$ring -max 1600 [get_ports {scan_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[*]}]

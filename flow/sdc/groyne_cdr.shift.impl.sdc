# groyne_cdr, scan shift, for the flow's stages (ps, fF)
# This is the sign-off shift file without its hold exception from clk_ring into the
# D pins of clk_core registers, so the stages still repair those paths. A layout that
# meets it meets the sign-off file. Built against the sign-off file, the tree and
# route came out otherwise, and the ECO's hold buffers on u_chan7's samples then
# overflowed the band under that partition.

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock crossings
# In shift the tester drives both clocks at 100 MHz in phase, and each chain passes from
# clk_core to clk_ring through a lock-up latch: the clocks are timed together, since a
# crossing bound would cut the 10 ns shift budget to 888.89 ps and skip the latches' hold.
# Only the chains shift: with scan_en high every scan flop takes its scan input, and
# nothing that a flop captures at D reaches a chain, so the crossings into the flops'
# D pins keep no hold check in shift. The top's crossings all run from clk_core to
# clk_ring, and the lock-up latches' crossings stay timed. The scan shift simulation
# through every chain covers the shift itself. The exception names the D pins of the
# clk_ring registers as its endpoints: the same paths as '-through' the D pins of every
# register '-to' clk_ring, which flat timing across both levels had not finished in 30
# minutes, where this form took 24.
set data_pins [get_pins -of_objects [all_registers -edge_triggered -clock clk_ring] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks clk_core] -to $data_pins

# The partitions hold both reset pins at 1 in shift (their own shift constraints), so no
# hold check ends there. Their views carry the ring domain's capture of the core reset
# as a clk_ring hold arc on the pin, which the exception above does not name, and the
# stages padded it with up to six buffers that the functional mode then paid for in
# setup (rst_core_sync_n into u_chan1 in run t35). The functional hold on the pins stays.
set_false_path -hold -to [get_pins {u_chan*/rst_core_sync_n u_chan*/rst_ring_sync_n}]

# test controls
# The tester holds scan_en and test_mode high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Every port has 4 ns of the 10 ns shift period outside the chip.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

set core_inputs [get_ports {smp_data[*] smp_valid[*] scan_in[*]}]
set core_outputs [get_ports {tie_data[*] tie_valid scan_out[*]}]
set ring_inputs [get_ports {ring_in[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out[*] ring_out_frame bist_done bist_fail}]

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

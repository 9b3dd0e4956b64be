# groyne_cdr, scan shift (ps, fF)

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
# D pins keep no hold check in shift. The lock-up latches' crossings stay timed. The
# scan shift simulation through every chain covers the shift itself. The exception
# names the D pins of the clk_ring registers as its endpoints: the same paths as
# '-through' the D pins of every register '-to' clk_ring, which flat timing across both
# levels had not finished in 30 minutes, where this form took 24.
set data_pins [get_pins -of_objects [all_registers -edge_triggered -clock clk_ring] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks clk_core] -to $data_pins
# The partitions hold both reset pins at 1 in shift (their own shift constraints), and
# inside a partition the reset pins reach only the D pins of scan flops. Their views
# carry the ring domain's capture of the core reset as a clk_ring hold arc on the pin,
# which the exception above cannot name through a view: run t41 read -1.9 ps of hold
# at FF in shift on rst_core_sync_n into u_chan5 that way. The functional hold on the
# pins stays timed.
set_false_path -hold -to [get_pins {u_chan*/rst_core_sync_n u_chan*/rst_ring_sync_n}]
# The partitions' crossings also run from clk_ring into the D pins of clk_core registers
# (the configuration launches of u_regs into the channel's cfg_ registers), where the
# partition's own shift constraints skip hold in both directions. With the ECO's delay
# stages ahead of the partitions' clk_core pins, flat timing of trial t29 read hold
# -34.1 ps at FF on 462 of them in shift (u_chan7/u_regs.u_config.launch_config_q[28]
# to u_chan7/cfg_offset[12], D), which no flop captures while scan_en is high. The top's
# own configuration registers take the same crossing from u_regs (89 endpoints, such as
# cfg_delay[3]), and the flow's stages still repair their hold in shift
# (groyne_cdr.shift.impl.sdc).
set core_data_pins [get_pins -of_objects [all_registers -edge_triggered -clock clk_core] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks clk_ring] -to $core_data_pins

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

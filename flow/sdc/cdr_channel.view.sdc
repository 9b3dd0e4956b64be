# cdr_channel, timing views for the top (ps)

# clocks
# Propagated through the block's own tree. The clock ports get no driving cell, which
# write_timing_model would add to every arc, and no uncertainty, which the top applies.
create_clock -name clk_core -period 888.89 [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_propagated_clock [all_clocks]

# test controls
# The views serve the functional top: shift and the collars' macro bypass stay off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
# The functional mode's, so that the arcs carry the block's own variation.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only: widen their arcs to 10% in place of the cells' 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]

# data inputs
# Setup arcs are timed at the slowest transition the top may bring and hold arcs at
# the fastest. The views script writes the slow figure into every data pin as its
# max_transition, which the top's repairs and sign-off then hold it to.
set_input_transition -max 80 [all_inputs -no_clocks]
set_input_transition -min 0 [all_inputs -no_clocks]

# samples
# The sample pins stand over the top's own sample pins, behind its input buffers, and
# reached at most 40.3 ps at SS on the release 1.0 top. A 50 ps bar takes 10 ps of the
# slew penalty out of their setup arcs, where the samples have the least room.
set_input_transition -max 50 [get_ports {smp_data[*] smp_valid}]

# scan inputs
# The top never buffers the chains' links, which carry up to 232 ps at SS. They keep
# the cells' own 320 ps: their arcs only serve shift, which has nanoseconds to spare.
set_input_transition -max 320 [get_ports {scan_in[*]}]

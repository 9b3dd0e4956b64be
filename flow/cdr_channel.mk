# cdr_channel: the channel partition
cdr_channel_BLACKBOXES :=

# outline: cells, taps and macros over the core, as placed; placement ends
# with about 3% less cell area than synthesis gives
cdr_channel_CORE_UTILIZATION := 53
cdr_channel_PLACED_CELL_RATIO := 0.97
cdr_channel_MAX_ASPECT := 2.0
cdr_channel_CORE_MARGIN := 2.16

# SRAM columns, south to north, each entry the next instance of that master by name:
# capture buffers and histogram banks along the sides facing in, the edge buffer and
# the delay line back to back in a spine at the middle, facing out
cdr_channel_MACROS_WEST := fakeram_256x128 fakeregfile_64x64 fakeregfile_64x64
cdr_channel_MACROS_EAST := fakeram_256x128 fakeregfile_64x64 fakeregfile_64x64
cdr_channel_MACROS_SPINE_WEST := fakeram_256x64
cdr_channel_MACROS_SPINE_EAST := fakeregfile_128x64
cdr_channel_SPINE_CENTER := 0.5
cdr_channel_MACRO_KEEPOUT := 2.16
cdr_channel_MACRO_GAP := 4.32

# pins: sample bus south, broadcast and records north, ring and scan across the north band
cdr_channel_PINS_SOUTH := smp_*
cdr_channel_PINS_NORTH := clk_* rst_* bc_* bist_cmd* edge_out* tie_rec* bist_err*
cdr_channel_PINS_WEST := ring_in* test_mode scan_*
cdr_channel_PINS_EAST := ring_out*
cdr_channel_PIN_BAND := 10.8
cdr_channel_PIN_LAYER_HORIZONTAL := M4
cdr_channel_PIN_LAYER_VERTICAL := M5

# routing
cdr_channel_MIN_ROUTING_LAYER := M2
cdr_channel_MAX_ROUTING_LAYER := M6

# placement
cdr_channel_PLACE_DENSITY := 0.62
cdr_channel_SCAN_CHAINS := 4

# power grid
cdr_channel_PDN_M5_PITCH := 5.4
cdr_channel_PDN_M6_PITCH := 5.4

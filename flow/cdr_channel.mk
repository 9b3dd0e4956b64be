# cdr_channel: the channel partition
cdr_channel_BLACKBOXES :=

# outline: cells, taps and macros over the core, read on the routed block; the
# synthesised cells plus the scan flops' extra area grow by about 8% through
# placement, the clock tree and repair
cdr_channel_CORE_UTILIZATION := 53
cdr_channel_ROUTED_CELL_RATIO := 1.08
cdr_channel_MAX_ASPECT := 2.0
cdr_channel_CORE_MARGIN := 2.16

# SRAM columns flush with the west and east edges, pins facing in, south to north;
# each entry takes the next instance of that master by name
cdr_channel_MACROS_WEST := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_64x64
cdr_channel_MACROS_EAST := fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_64x64
cdr_channel_MACRO_KEEPOUT := 2.16
cdr_channel_MACRO_GAP := 0

# pins: samples south, broadcast, records, test and clocks north, the ring hop
# west to east in the band above the columns
cdr_channel_PINS_SOUTH := smp_*
cdr_channel_PINS_NORTH := clk_* rst_* bc_* bist_cmd* edge_out* tie_rec* bist_err* scan_* test_mode
cdr_channel_PINS_WEST := ring_in*
cdr_channel_PINS_EAST := ring_out*
cdr_channel_PIN_BAND := 8.64
cdr_channel_PIN_LAYER_HORIZONTAL := M4
cdr_channel_PIN_LAYER_VERTICAL := M5

# routing
cdr_channel_MIN_ROUTING_LAYER := M2
cdr_channel_MAX_ROUTING_LAYER := M6
cdr_channel_ROUTING_ADJUSTMENT := 0.25
cdr_channel_DETAILED_ROUTE_ARGS :=
# each threshold flavour needs its own fill
cdr_channel_FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# placement
cdr_channel_PLACE_DENSITY := 0.62
cdr_channel_SCAN_CHAINS := 4
cdr_channel_FIRST_CHAIN := 0
# scan goes in on the global placement, ahead of legalization
cdr_channel_SCAN_LEGALIZE := 0

# clock tree and repair; the SRAMs take their clock SRAM_LEAD ps ahead of the
# registers, through a buffer of about SRAM_TAP_DELAY ps
cdr_channel_CTS_BUFFER := BUFx12_ASAP7_75t_L
cdr_channel_SRAM_LEAD := 50
cdr_channel_SRAM_TAP_DELAY := 30
cdr_channel_HOLD_MARGIN := 10

# power grid
# M6 straps at 2.7 um halve the run on the macros' M5 straps to the nearest M6 pin: at
# 5.4 um the histogram banks dropped 0.505% on VSS, at 2.7 um their neighbourhood 0.451%.
cdr_channel_PDN_M5_PITCH := 4.32
cdr_channel_PDN_M6_PITCH := 2.7
cdr_channel_PDN_MACRO_M5_PITCH := 1.08

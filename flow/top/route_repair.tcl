# Top repair on the global route
# Incremental global routing during repair stopped with GRT-0229 (an edge usage of
# 65535); the repaired placement is routed again from the start instead.
# The global-route estimate read the long strip-wide nets well under their extracted
# slew (a reset fan-out at 0.95 ns against 0.32), so repair aims a third under the limits.
# The samples' hold is padded to ECO_SAMPLE_HOLD_MARGIN only (flow/top/hold.tcl): their
# pads stand in the 4.32 um band under the row, which overflowed at u_chan1 in run t24
# with the 30 ps margin, and the ECO pads what the extraction still asks for.
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -repair_tns 100
source flow/top/hold.tcl
repair_hold $::env(ROUTE_HOLD_MARGIN)

# hold in scan shift
# The tree stage repaired shift hold on placement estimates, and sign-off still found
# the clk_core to clk_ring crossings of the fetch results short by up to 67 ps at FF.
# The shift constraints time the two clocks together: the functional crossing bounds
# go first, since a later read does not remove an exception.
unset_case_analysis [get_ports {scan_in[*]}]
unset_path_exceptions -from [get_clocks clk_core] -to [get_clocks clk_ring]
unset_path_exceptions -from [get_clocks clk_ring] -to [get_clocks clk_core]
read_sdc $::env(SHIFT_SDC)
repair_hold $::env(ROUTE_HOLD_MARGIN)
slack_line "global route, shift repaired"
read_sdc $::env(SDC)
unset_output_delay -clock clk_core [get_ports {scan_out[*]}]
global_connect
detailed_placement
check_placement
global_route -congestion_report_file $::env(OUT_DIR)/congestion_repair.rpt -congestion_iterations 100
estimate_parasitics -global_routing
slack_line "global route, repaired"
write_db $::env(OUT_DIR)/global.odb

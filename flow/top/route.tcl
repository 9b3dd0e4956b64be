# Top routing, antennas and fill
source flow/top/load.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]
set report [open $::env(OUT_DIR)/report.txt w]

proc slack_line {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $::report [format "%s, %s: setup %.1f ps, total %.1f ps, hold %.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  flush $::report
}

# global route
# It stops on overflow, with the congestion report left for a look.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
slack_line "global route"

# repair on the routed estimate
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

# detailed route
# The markers go out after every iteration, and the router stops after 20: stuck at 84
# markers on M3, its stubborn-tiles passes grew to 22 GB.
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -output_maze $::env(OUT_DIR)/maze.log -verbose 1 \
  -drc_report_iter_step 1 -droute_end_iter 20

# antennas
# The ASAP7 technology LEF holds no antenna rule and the library no diode, so
# there is nothing to repair; the check still runs on the routed wires.
check_antennas -report_file $::env(OUT_DIR)/antenna.rpt

# fill
# Plain fillers only: decaps added after routing can break spacing to wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set violations 0
if {[file exists $::env(OUT_DIR)/drc.rpt]} {
  set handle [open $::env(OUT_DIR)/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts $report "router violations: $violations"
close $report
write_db $::env(OUT_DIR)/route.odb

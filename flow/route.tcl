# Routing, antennas and fill
source $::env(LOAD_TCL)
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
source $::env(ROUTE_REPAIR)

# detailed route
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -output_maze $::env(OUT_DIR)/maze.log -verbose 1 \
  {*}$::env(DETAILED_ROUTE_ARGS)

# antennas
# The ASAP7 technology LEF holds no antenna rule and the library no diode, so
# there is nothing to repair; the check still runs on the routed wires.
check_antennas -report_file $::env(OUT_DIR)/antenna.rpt

# The routed block is kept before fill, which has stopped a run before.
write_db $::env(OUT_DIR)/unfilled.odb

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

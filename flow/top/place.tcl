# Top placement at the slow corner, partitions timed by their Liberty views
foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(CHANNEL_LIB)] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M1-M7

# global placement
# The top's cells fill a few percent of the strip, so a low density keeps each
# group close to the partition pins it serves instead of packing them together.
global_placement -timing_driven -density 0.45 -pad_left 1 -pad_right 1

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# legalisation
detailed_placement
check_placement -verbose
optimize_mirroring

write_db $::env(OUT_DIR)/place.odb

# reports
estimate_parasitics -placement
set report $::env(OUT_DIR)/timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary [format "setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, cells %d, area %.0f um2" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [llength [get_cells *]] [expr {[rsz::design_area] * 1e12}]]
puts "place: $summary"
set handle [open $::env(OUT_DIR)/summary.txt w]
puts $handle $summary
close $handle

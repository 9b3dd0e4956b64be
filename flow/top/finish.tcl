# Final database, netlist and parasitics of the routed top
source flow/top/load.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# outputs
# The database and DEF go out before extraction, which drops the router's patches.
write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUT_DIR)/final.v

# parasitics
# ASAP7 has one set of extraction rules; each corner reads the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT_DIR)/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# report
set report [open $::env(OUT_DIR)/report.txt w]
proc slack_lines {mode} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $::report [format "%s, %s: setup %.1f ps, total %.1f ps, hold %.1f ps" $mode $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
slack_lines func
foreach clock {clk_core clk_ring} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner [dict keys $means] {
    set times [lmap {pin corners} $pins {dict get $corners $corner}]
    puts $report [format "%s, %s: top registers %.1f ps mean, within %.1f ps" $clock $corner \
      [expr {[dict get $means $corner] * 1e12}] \
      [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12}]]
  }
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/hold.rpt
report_clock_latency -include_internal_latency -digits 1 > $::env(OUT_DIR)/latency.rpt

# scan shift
# The shift constraints time the two clocks together: the functional crossing
# bounds go first, since a later read does not remove an exception.
unset_case_analysis [get_ports {scan_in[*]}]
unset_path_exceptions -from [get_clocks clk_core] -to [get_clocks clk_ring]
unset_path_exceptions -from [get_clocks clk_ring] -to [get_clocks clk_core]
read_sdc $::env(SHIFT_SDC)
slack_lines shift
close $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/shift_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/shift_hold.rpt

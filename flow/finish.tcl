# Final database, netlist and parasitics of a routed block
source flow/load.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s: setup %.1f ps, total %.1f ps, hold %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

# utilization: cells and taps, fill left out, plus macros, over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $::env(FILL_CELLS)} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "cells: %d, %.0f um2; macros %.0f um2; core %.0f um2; utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/hold.rpt

# Partition repair on the global route, functional, then hold under the shift constraints
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
read_sdc $::env(REPAIR_SDC)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_in[*]}]
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_sdc $::env(SDC)
global_connect
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
slack_line "global route, repaired"

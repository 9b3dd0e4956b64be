# Top placement at the slow corner, partitions timed by their Liberty views
foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(CHANNEL_LIB)] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7

# west group
# The ring node's clk_ring registers, BIST status and the reset synchronizers sit in a grid
# beside the west pins, every other row, held while global placement draws their logic to
# them. Fences do not serve: global placement counts the keep-out into each fence.
set block [ord::get_db_block]
set west {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set ring [expr {[[$clock getNet] getName] eq "clk_ring" && ![string match rst_ring_sync_n* $name]}]
  if {$ring || [string match u_core_reset_sync.* $name] || $name eq "core_reset_sync_n_reg"} {
    lappend west [list $name $inst]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set west_x [expr {[[$block getCoreArea] xMin] + 10 * $site_width}]
set strip_bottom [[[$block findInst u_chan0] getBBox] yMax]
set strip_rows [lsort -integer -unique [lmap row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  expr {$y > $strip_bottom ? $y : [continue]}
}]]
set west_rows [expr {[llength $strip_rows] / 2}]
set index 0
foreach pair [lsort -dictionary -index 0 $west] {
  set column [expr {$index / $west_rows}]
  set x [expr {$west_x + $column * 50 * $site_width}]
  set y [lindex $strip_rows [expr {2 * ($index % $west_rows)}]]
  [lindex $pair 1] setLocation $x $y
  [lindex $pair 1] setPlacementStatus FIRM
  incr index
}
puts "place: $index registers held at the west pins"

# broadcast copies and BIST command
# Each copy of the broadcast's first stage is held in a block over the middle of the
# four partitions it feeds, in the lowest full rows of the strip, and the BIST
# command's single stage over the middle of the row. Left free, global placement kept
# both broadcast copies near the middle of the row, 200 um or more from the end
# partitions' pins, and the BIST command 100 um west of the middle.
set feeds [dict create]
foreach channel [get_cells u_chan*] {
  set pins [get_pins [list [get_full_name $channel]/bc_* [get_full_name $channel]/bist_cmd*]]
  foreach register [get_fanin -to $pins -startpoints_only -only_cells] {
    dict lappend feeds [sta::sta_to_db_inst $register] [sta::sta_to_db_inst $channel]
  }
}
set copies [dict create]
dict for {register channels} $feeds {
  dict lappend copies $channels $register
}
set core_left [[$block getCoreArea] xMin]
set columns 10
set column_pitch [expr {40 * $site_width}]
set broadcast {}
dict for {channels registers} $copies {
  set centres [lmap channel $channels {
    set box [$channel getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
  }]
  set centre [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
  set left [expr {$centre - $columns * $column_pitch / 2}]
  set left [expr {$left - ($left - $core_left) % $site_width}]
  set right [expr {$left + $columns * $column_pitch}]
  set rows [lsort -integer -unique [lmap row [$block getRows] {
    set box [$row getBBox]
    expr {[$box yMin] > $strip_bottom && [$box xMin] <= $left && [$box xMax] >= $right ? [$box yMin] : [continue]}
  }]]
  set index 0
  foreach pair [lsort -dictionary -index 0 [lmap register $registers {list [$register getName] $register}]] {
    set register [lindex $pair 1]
    set x [expr {$left + ($index % $columns) * $column_pitch}]
    set y [lindex $rows [expr {2 * ($index / $columns)}]]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend broadcast $register
    incr index
  }
  puts [format "place: %d broadcast or BIST command registers held at x %.1f um over %s" $index \
    [expr {$centre / double([$block getDbUnitsPerMicron])}] \
    [join [lsort [lmap channel $channels {$channel getName}]] ","]]
}

# global placement
# The top's cells fill a few percent of the strip, so a low density keeps each
# group close to the partition pins it serves instead of packing them together.
global_placement -timing_driven -density 0.45 -pad_left 1 -pad_right 1
foreach pair $west {
  [lindex $pair 1] setPlacementStatus PLACED
}
foreach register $broadcast {
  $register setPlacementStatus PLACED
}

# port buffers and electrical repair
# buffer_ports skips inputs held by case analysis, and the test inputs run from the west
# pins to every partition: each gets a buffer at its pin, and repair_design the repeaters.
estimate_parasitics -placement
buffer_ports -inputs -outputs
# Without a buffer name, insert_buffer crashes while it makes one up.
foreach net [get_nets {test_mode scan_en scan_in[*]}] {
  if {[llength [get_pins -quiet -of_objects $net]] > 0} {
    set name [string map {[ _ ] {}} [get_full_name $net]]
    insert_buffer -net [get_full_name $net] -buffer_cell BUFx4f_ASAP7_75t_L \
      -buffer_name ${name}_buffer -net_name ${name}_buffered
  }
}
repair_design

# setup repair
# Repair moves and resizes cells, which leaves a few slew misses for a second repair_design.
# The flops are not scan flops yet and the clock is ideal, so the repair aims above 0:
# the phase detector's sum paths lost 14 to 20 ps between this stage and the tree in
# runs t35 and t36 to the scan flops' setup and the tree's skew.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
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
set logic 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "cdr_channel" || [string match TAPCELL* $master]} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set summary [format "setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, cells %d, area %.0f um2, top cells %d, slvt %.1f%%" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [llength [get_cells *]] [expr {[rsz::design_area] * 1e12}] \
  $logic [expr {100.0 * $slvt / $logic}]]
puts "place: $summary"
set handle [open $::env(OUT_DIR)/summary.txt w]
puts $handle $summary
close $handle

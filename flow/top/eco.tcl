# Top ECO on the routed layout, timed on its own extracted parasitics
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
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(OUT_DIR)/report.txt w]

# parasitics
# The routed wires, as extracted; the repairs read them again below.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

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

proc shift_constraints {} {
  unset_case_analysis [get_ports {scan_in[*]}]
  unset_path_exceptions -from [get_clocks clk_core] -to [get_clocks clk_ring]
  unset_path_exceptions -from [get_clocks clk_ring] -to [get_clocks clk_core]
  read_sdc $::env(SHIFT_SDC)
}

proc functional_constraints {} {
  read_sdc $::env(SDC)
  unset_output_delay -clock clk_core [get_ports {scan_out[*]}]
}

slack_line routed
shift_constraints
slack_line "routed, shift"
functional_constraints

# hold into the partitions
# Through the views, hold into a partition read up to 4 ps more at FF than flat
# timing on the release 1.0 top, so paths captured in a partition get that margin.
# An uncertainty on a clock pin replaces the clock's own for setup too, so the
# constraints' 27 ps is set there again: without it these paths lost 27 ps of
# setup uncertainty in every repair.
set_clock_uncertainty -setup 27 [get_pins u_chan*/clk_core]
set_clock_uncertainty -hold [expr {8 + $::env(ECO_PARTITION_HOLD)}] [get_pins u_chan*/clk_core]

# connectivity before the changes
proc terminals {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [terminals $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
source flow/top/extraction.tcl
set extracted [extraction_snapshot]

remove_fillers

# clock pins beyond the reach of their leaf
# One register of the BIST command leaf stood 98 um from its buffer, and its clock pin
# read 120 ps of slew at TT. Register clock pins over the bar get a buffer of their own,
# halfway along the wire, so that each half of it is short.
set clock_buffer [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set clock_fixes 0
set clock_kept {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set far {}
  set far_buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isClocked] && [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      slew_max] > $::env(ECO_CLOCK_SLEW)} {
      lappend far $iterm
    } elseif {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] &&
      [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > $::env(ECO_CLOCK_INPUT_SLEW)} {
      lappend far_buffers $iterm
    }
  }
  if {$driver eq "" || ![llength $far] && ![llength $far_buffers]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  # A clock buffer's input far from its driver gets a buffer halfway along the wire.
  # The tree builder clones a leaf buffer whose registers lie in two places, and leaves
  # the clone's input on the trunk: in t21 the clone of the broadcast leaf over the BIST
  # command registers stood 280 um from its trunk buffer and read 485 ps of slew at SS.
  # The shorter wires make its registers about 185 ps earlier, so the buffer's output
  # keeps its arrival by delay stages after the edit (clock_keep_arrival below).
  foreach iterm $far_buffers {
    set output_pin [sta::find_pin [[$iterm getInst] getName]/Y]
    lappend clock_kept [list [$iterm getInst] [get_property $output_pin arrival_max_rise]]
    lassign [$iterm getAvgXY] found sink_x sink_y
    set name eco_clock[incr clock_fixes]
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    $buffer setLocation [expr {round(($driver_x + $sink_x) / 2.0)}] [expr {round(($driver_y + $sink_y) / 2.0)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    puts $report [format "clock: %s, the input of %s over %s ps at SS behind %s, %.1f um from its driver" [$net getName] \
      [[$iterm getInst] getName] $::env(ECO_CLOCK_INPUT_SLEW) $name [expr {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / $dbu}]]
  }
  if {![llength $far]} continue
  # Far pins within ECO_CLOCK_CLUSTER um of each other share a buffer, two thirds of
  # the way from the leaf to their centre: in t11 one buffer halfway to the centre of
  # five pins still left 75 um of wire to the farthest and 64 ps at TT.
  set clusters {}
  foreach iterm $far {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set joined 0
    set index 0
    foreach cluster $clusters {
      foreach member $cluster {
        lassign [$member getAvgXY] found member_x member_y
        if {abs($member_x - $sink_x) + abs($member_y - $sink_y) <= $::env(ECO_CLOCK_CLUSTER) * $dbu} {
          lset clusters $index [concat $cluster [list $iterm]]
          set joined 1
          break
        }
      }
      if {$joined} break
      incr index
    }
    if {!$joined} {
      lappend clusters [list $iterm]
    }
  }
  foreach cluster $clusters {
    set x 0.0
    set y 0.0
    foreach iterm $cluster {
      lassign [$iterm getAvgXY] found sink_x sink_y
      set x [expr {$x + $sink_x / double([llength $cluster])}]
      set y [expr {$y + $sink_y / double([llength $cluster])}]
    }
    set name eco_clock[incr clock_fixes]
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    $buffer setLocation [expr {round($driver_x + ($x - $driver_x) * 2.0 / 3.0)}] \
      [expr {round($driver_y + ($y - $driver_y) * 2.0 / 3.0)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $output
    }
    puts $report [format "clock: %s, %d pins over %s ps at SS behind %s, %.1f um from the leaf" [$net getName] \
      [llength $cluster] $::env(ECO_CLOCK_SLEW) $name [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
  }
}

puts $report "clock: $clock_fixes buffers"

# slew, setup and hold
# Without a bar of the session's own the repairs left two drivers at 0.328 ns, where
# sign-off's limit is 0.32 ns (t11). Liberty's 320 ps goes on every pin here, and the
# repairs' margin keeps 10% below it.
set_max_transition 320 [current_design]

# The repairs see the routed wires. Placement estimates come first, after the edits
# above (estimates made before them stop the repairs with EST-0104), and the extracted
# parasitics then replace them on every net that the file holds: a net that the
# repairs create or change is estimated again from its placement. Read from the file
# alone, such a net had no parasitics at all (EST-0027), and in t11 and t12 the
# repairs read setup 9 to 16 ps better than the extraction after rerouting. The nets
# that the edits above changed keep their estimates (flow/top/extraction.tcl).
read_extraction $::env(SPEF) $extracted
repair_design -slew_margin 10 -cap_margin 10
# The scan inputs are constant in the functional mode, which hid a 204 um wire into
# u_chan1/scan_in[2] from the repair (0.38 ns at SS in t21): the shift constraints time
# them.
shift_constraints
repair_design -slew_margin 10 -cap_margin 10
functional_constraints
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
# Partition clock pins and port-register leaves, after the setup repair has sized the
# sample paths' input buffers (it took 11 to 36 ps off their misses in t21) and before
# the hold repair, which then pads what the later clocks ask of it.
source flow/top/clock_eco.tcl
source flow/top/hold.tcl
clock_eco_timing
clock_keep_arrival $clock_kept $report
# the arrivals to keep, for the threshold stage, which checks them on the routed wires
set handle [open $::env(OUT_DIR)/clock_kept.txt w]
foreach pair $clock_kept {
  lassign $pair inst before
  puts $handle "[$inst getName] $before"
}
close $handle
partition_clock_pins $report
port_leaves $report
repair_hold $::env(ECO_HOLD_MARGIN)
slack_line repaired
shift_constraints
repair_hold $::env(ECO_HOLD_MARGIN)
slack_line "repaired, shift"
functional_constraints

# legalisation of new and resized cells only
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# wires of the changed nets
set changed 0
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
    continue
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] moved
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [terminals $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts $report "eco: $new_cells new cells, $changed nets routed again"
flush $report
# Incremental global routing had not finished after 20 minutes on these 878 nets, where
# a full one takes seconds. The detailed router keeps the wires of the other nets.
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -congestion_iterations 100

# detailed route of the changed nets
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed_insts $inst
  }
}
source flow/top/reroute.tcl
route_changed $changed_insts $::env(OUT_DIR)/drc.rpt $report

# fill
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
write_db $::env(OUT_DIR)/repaired.odb

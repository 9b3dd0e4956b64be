# Top: threshold swaps, slew and hold repair on the extracted wires, then clock delay
# at registers that still miss, on the extracted layout after the ECO
# A cell and its faster-threshold twin share one footprint and the same pins, so a swap
# needs no legalisation and no routing, and the extracted parasitics stay exact. The
# ECO's repairs read rebuffered nets from placement estimates, which the extraction
# after routing moved by 10 to 36 ps (t11, t12, t14); this stage closes what remains
# on the paths that miss.
source flow/top/load.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells */$pattern]
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
# the same hold margin into the partitions as the ECO stage
set_clock_uncertainty -setup 27 [get_pins u_chan*/clk_core]
set_clock_uncertainty -hold [expr {8 + $::env(ECO_PARTITION_HOLD)}] [get_pins u_chan*/clk_core]

set report [open $::env(OUT_DIR)/vt.txt w]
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
slack_line "before"

# connectivity before the changes, as extracted
# The routing of the changes below rebuilds the nets whose connections differ from
# these; the threshold swaps keep every net's connections.
proc terminals {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set block [ord::get_db_block]
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [terminals $net]
}
source flow/top/extraction.tcl
set extracted [extraction_snapshot]
# wire estimates for the nets that the edits below change
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# kept clock arrivals on the routed wires
# The ECO stage cuts the long input wire of a cloned clock buffer with a buffer halfway
# and strings delay stages ahead of the clone until its output is back within 8 ps of
# its arrival before the cut, timed on the placement estimate of the cut wire. On the
# extraction of the routed ECO of trial e1 (t21's route) the clone arrived at 930.9 ps
# at SS, 163.6 ps after its 767.3 ps before the cut, where the estimate had read
# 760.7 ps, and setup from the BIST command registers under it into u_chan0 read
# -112.3 ps. Here a clone that arrives more than 8 ps after its arrival before the cut
# loses the stage next to it, one at a time, while that holds; the short wires that
# this changes are estimated. On e1's layout eight stages came out (779.0 ps) and
# setup at SS read +5.2 ps before the hold repair.
# The ECO's delay stage next to a clock buffer's input comes out: its input net takes
# the buffer. 0 where the buffer's driver is no such stage.
proc clock_stage_out {inst} {
  set input [$inst findITerm A]
  set net [$input getNet]
  set stage ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set stage [$iterm getInst]
    }
  }
  if {$stage eq "" || ![regexp {^eco_clock_delay\d+$} [$stage getName]] || [llength [$net getITerms]] != 2} {
    return 0
  }
  set upstream [[$stage findITerm A] getNet]
  $input disconnect
  [$stage findITerm A] disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  $input connect $upstream
  return 1
}

set unkept 0
if {![file exists $::env(OUT_DIR)/clock_kept.txt]} {
  error "vt: no $::env(OUT_DIR)/clock_kept.txt from the ECO stage"
}
set handle [open $::env(OUT_DIR)/clock_kept.txt]
set kept_pairs [split [string trim [read $handle]] \n]
close $handle
foreach pair $kept_pairs {
  if {$pair eq ""} continue
  lassign $pair name before
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string is double -strict $before]} {
    error "vt: unparsed kept clock arrival: $pair"
  }
  for {set round 0} {$round < 16} {incr round} {
    set now [get_property [sta::find_pin $name/Y] arrival_max_rise]
    puts $report [format "clock kept: %s %.1f ps at SS, %.1f ps before the cut" $name $now $before]
    if {$now <= $before + 8.0 || ![clock_stage_out $inst]} break
    incr unkept
    read_extraction $::env(SPEF) $extracted
  }
}
puts $report "clock kept: $unkept delay stages taken out"
flush $report
if {$unkept} {
  slack_line "clock kept"
}

# partition clock stages on the routed wires
# The ECO stage adds stages ahead of a partition's clock buffer on estimated wires. On
# the extraction of trial t27's routed ECO (t26's route) the samples into u_chan1, which had two
# stages and +6.0 ps of hold in the ECO's estimate, read -27.3 ps at FF, and the hold
# repair put 273 buffers on them in the band under the row, where the global route
# then failed (GRT-0116). Here a partition whose sample pins miss their hold margin
# (ECO_SAMPLE_HOLD_MARGIN) loses a stage, one at a time, while its inputs keep
# ECO_PARTITION_CLOCK_SETUP ps of setup at SS after the stage's 16 ps.
proc worst_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
set unstaged 0
foreach partition [get_cells u_chan*] {
  set name [get_full_name $partition]
  set driver [$block findInst clk_core_$name]
  if {$driver eq "NULL"} {
    error "vt: no clock buffer clk_core_$name for $name/clk_core"
  }
  set inputs {}
  foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
    if {![regexp {/clk_(core|ring)$} [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  for {set round 0} {$round < 8} {incr round} {
    set hold [worst_slack [get_pins $name/smp_*] slack_min]
    set setup [worst_slack $inputs slack_max]
    puts $report [format "partition clock: %s, samples hold %.1f ps, inputs setup %.1f ps" $name $hold $setup]
    if {$hold >= $::env(ECO_SAMPLE_HOLD_MARGIN) || $setup - 16.0 < $::env(ECO_PARTITION_CLOCK_SETUP)} break
    if {![clock_stage_out $driver]} break
    incr unstaged
    read_extraction $::env(SPEF) $extracted
  }
}
puts $report "partition clock: $unstaged delay stages taken out"
flush $report
if {$unstaged} {
  slack_line "partition clock"
}

set hold_before [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
set hold_floor [expr {min($hold_before, $::env(ECO_HOLD_MARGIN))}]

# the fastest twin of a master, or ""
proc twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
    return ""
  }
  set cell [get_lib_cells -quiet */${stem}SL]
  if {$cell eq "" || [get_property [lindex $cell 0] dont_use]} {
    return ""
  }
  return ${stem}SL
}

set swapped [dict create]
for {set round 1} {$round <= $::env(VT_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint -slack_max $::env(ECO_SETUP_MARGIN)]
  if {![llength $ends]} break
  set round_swaps {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $swapped $name]} continue
      set master [get_property $inst ref_name]
      set faster [twin $master]
      if {$faster eq ""} continue
      replace_cell $inst $faster
      dict set swapped $name $master
      lappend round_swaps $name
    }
  }
  # a swap that leaves a hold miss at FF below the floor goes back
  set reverted 0
  set misses [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint -slack_max $hold_floor]
  foreach end $misses {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {$name in $round_swaps && [dict exists $swapped $name]} {
        replace_cell [get_cells $name] [dict get $swapped $name]
        dict unset swapped $name
        incr reverted
      }
    }
  }
  puts $report "round $round: [llength $ends] endpoints under $::env(ECO_SETUP_MARGIN) ps, [llength $round_swaps] cells swapped, $reverted back for hold"
  slack_line "round $round"
  if {![llength $round_swaps]} break
}

# shift-mode hold at FF, where the same cells shift the chains
proc shift_constraints {} {
  unset_case_analysis [get_ports {scan_in[*]}]
  unset_path_exceptions -from [get_clocks clk_core] -to [get_clocks clk_ring]
  unset_path_exceptions -from [get_clocks clk_ring] -to [get_clocks clk_core]
  read_sdc $::env(SHIFT_SDC)
}
shift_constraints
set reverted 0
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint -slack_max $hold_floor] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $swapped $name]} {
      replace_cell [get_cells $name] [dict get $swapped $name]
      dict unset swapped $name
      incr reverted
    }
  }
}
puts $report "shift: $reverted swaps back for hold"
slack_line "shift"
puts $report "swapped: [dict size $swapped] cells"

# clock delay at registers that still miss
# A top register whose D pin still misses setup after the swaps gets delay cells on its
# clock pin, one for each skew_gain ps of the miss and at most skew_cells, if the paths
# from its output have skew_out ps of slack a cell and its D and SI pins skew_room ps
# of hold at FF, 10 ps more for each further cell, in the functional mode and in shift.
# On the final layout of run t35, one BUFx2 at the clock pin of the phase detector's
# sum_q[24] register took its D pin from -15.1 to +1.0 ps and its output's paths from
# +32.8 to +14.2 ps, and two at sum_q[25] took -25.1 to +6.3 ps and +46.6 to +10.8 ps,
# with 9 to 10 ps of hold a cell at FF (placement estimates on the new nets): 15.7 to
# 16.1 ps a cell at D and 17.5 to 18.6 ps after Q. The earlier rule, one cell to a
# 10 ps miss and two to 20 ps, had left both.
set skew_cell BUFx2_ASAP7_75t_L
set skew_gain 15.5
set skew_cells 3
set skew_out 20
set skew_room 30
set si_hold [dict create]
set shift_misses {}
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint -slack_max $skew_room] {
  lappend shift_misses [list [get_property $end endpoint] [get_property $end slack]]
}
foreach miss $shift_misses {
  lassign $miss pin slack
  if {![get_property $pin is_port]} {
    dict set si_hold [get_full_name [get_cells -of_objects $pin]] $slack
  }
}
read_sdc $::env(SDC)
unset_output_delay -clock clk_core [get_ports {scan_out[*]}]
set_clock_uncertainty -setup 27 [get_pins u_chan*/clk_core]
set_clock_uncertainty -hold [expr {8 + $::env(ECO_PARTITION_HOLD)}] [get_pins u_chan*/clk_core]
slack_line "functional"
set block [ord::get_db_block]

# cells before the last changes, swaps included
proc cell_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_key $inst]
}


# sample pads out again
# The repairs pad the samples' hold in steps of a whole buffer (BUFx2, about 9 ps at FF
# and 15 ps at SS) on estimated wires, and on the extraction of trial t23 the samples
# into u_chan1 missed setup by up to 12.7 ps at SS behind three hold buffers while
# their hold at FF had 24 ps over its margin. A sample pin that misses
# ECO_SETUP_MARGIN at SS loses the buffers of its single-fanout chain back to the
# port (hold buffers and the input buffer), nearest first, except the one that the
# port drives, while its hold, less each buffer's delay at FF and 2 ps for
# the merged wire's estimate, keeps ECO_SAMPLE_HOLD_MARGIN. Each buffer's input net
# takes its loads, and the routing below rebuilds that net. On t23's repaired layout
# this took out 130 buffers, and setup went from -12.7 to +5.1 ps before routing.
set unpadded 0
foreach pin [get_pins u_chan*/smp_*] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || $setup >= $::env(ECO_SETUP_MARGIN)} continue
  # the buffers of the pin's single-fanout chain back to the port, nearest first
  set chain {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] ||
        ![[$driver getMaster] isCore] || [$driver findITerm A] eq "NULL"} break
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  foreach driver $chain {
    # The buffer next to the port stays: sign-off wants one between a port and logic.
    if {[llength [[[$driver findITerm A] getNet] getBTerms]]} continue
    set input [sta::find_pin [$driver getName]/A]
    set output [sta::find_pin [$driver getName]/Y]
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    if {$hold - $delay - 2.0 < $::env(ECO_SAMPLE_HOLD_MARGIN)} break
    set net [[$driver findITerm Y] getNet]
    set upstream [[$driver findITerm A] getNet]
    foreach load [$net getITerms] {
      if {[$load getInst] ne $driver} {
        $load disconnect
        $load connect $upstream
      }
    }
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set hold [expr {$hold - $delay}]
    incr unpadded
  }
}
puts $report "samples: $unpadded hold buffers taken out"
flush $report
if {$unpadded} {
  read_extraction $::env(SPEF) $extracted
  slack_line "samples"
}

# slew on the extracted wires
# The ECO stage repairs slew on the nets that it rebuilds from placement estimates, and
# the extraction after routing then read up to 0.375 ns at SS on three pins against the
# limit of 0.32 ns (t17; 0.328 ns on two pins in t10 and t11). Here every net that the
# extraction holds keeps its extracted parasitics, so repair_design reads those pins as
# sign-off does; a net that it rebuilds is estimated from its placement, with 5% of
# margin. Estimates made before the edits would stop the repairs (EST-0104), so they
# come first and the extraction replaces them.
set_max_transition 320 [current_design]
# The test inputs are constants under case analysis in every mode, so that no repair
# so far has buffered their nets to the partitions' pins, where the views give
# test_mode and scan_en no limit and scan_in the cells' 320 ps: in trial t18 the extraction read 41 such pins over 320 ps at SS, up to
# 3.66 ns at u_chan7/test_mode. They are free here while the repair runs.
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
set slew_before [sta::max_slew_violation_count]
puts "slew: pins over their limit on the extraction"
report_check_types -max_slew -max_capacitance -violators
read_extraction $::env(SPEF) $extracted
repair_design -slew_margin 5 -cap_margin 5
set slew_new 0
set slew_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr slew_new
  } elseif {[dict get $cells_before $name] ne [cell_key $inst]} {
    incr slew_resized
  }
}
puts $report "slew: $slew_before pins over the limit on the extraction; repair_design: $slew_new new cells,\
  $slew_resized resized; [sta::max_slew_violation_count] left on its estimates"
read_sdc $::env(SDC)
unset_output_delay -clock clk_core [get_ports {scan_out[*]}]
set_clock_uncertainty -setup 27 [get_pins u_chan*/clk_core]
set_clock_uncertainty -hold [expr {8 + $::env(ECO_PARTITION_HOLD)}] [get_pins u_chan*/clk_core]
slack_line "slew"

# hold on the extracted wires
# The ECO stage repairs hold with the nets that it rebuilds on placement estimates, and
# its router's retry then rerouted some 20,000 nets: in the clean run t18 the extraction
# read -11.0 ps at FF on 6 endpoints (u_lane_select.group_pos_q[0][81]_reg to
# lane_pos[33]_reg) in every mode, and sign-off failed hold. The same repair here reads
# the extracted wires, in the functional mode and in shift, with hold_margin ps to spare
# for the estimates of the nets that it rebuilds.
set hold_margin 5
source flow/top/hold.tcl
repair_hold $hold_margin
slack_line "hold"
shift_constraints
repair_hold $hold_margin
slack_line "hold, shift"
set hold_new [expr {-$slew_new}]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr hold_new
  }
}
puts $report "hold: $hold_new new cells"
read_sdc $::env(SDC)
unset_output_delay -clock clk_core [get_ports {scan_out[*]}]
set_clock_uncertainty -setup 27 [get_pins u_chan*/clk_core]
set_clock_uncertainty -hold [expr {8 + $::env(ECO_PARTITION_HOLD)}] [get_pins u_chan*/clk_core]

# the registers to delay (above)
set targets {}
# the ends' endpoints and slacks first: a pin's slack query frees the paths found
set misses {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint -slack_max 0] {
  lappend misses [list [get_property $end endpoint] [get_property $end slack]]
}
foreach miss $misses {
  lassign $miss pin slack
  if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} continue
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst is_hierarchical] || [string match u_chan* [get_full_name $inst]]} continue
  set name [get_full_name $inst]
  set out [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max]
  set hold [get_property $pin slack_min]
  set shift_hold [expr {[dict exists $si_hold $name] ? [dict get $si_hold $name] : "over $skew_room"}]
  set cells [expr {max(1, int(ceil(-$slack / $skew_gain)))}]
  set taken [expr {$cells <= $skew_cells && $out > $skew_out * $cells && $hold > $skew_room + 10 * ($cells - 1)
                   && ![dict exists $si_hold $name]}]
  puts $report [format "skew: %s D %.1f ps, after Q %.1f ps, hold %.1f ps, shift hold %s: %s" $name $slack $out $hold \
    $shift_hold [expr {$taken ? "delayed by $cells cells" : "left"}]]
  if {$taken} {
    lappend targets [list [sta::sta_to_db_inst $inst] $cells]
  }
}
if {![llength $targets]} {
  puts $report "skew: no register delayed"
}

# legalisation and routing of the new and resized cells
if {$slew_new || $slew_resized || $hold_new || $unpadded || $unkept || $unstaged || [llength $targets]} {
  remove_fillers
  set delay_master [[ord::get_db] findMaster $skew_cell]
  set index 0
  foreach target $targets {
    lassign $target inst cells
    set clock_pin [$inst findITerm CLK]
    for {set cell 0} {$cell < $cells} {incr cell} {
      set buffer [odb::dbInst_create $block $delay_master skew_delay[incr index]]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$clock_pin getNet]
      set output [odb::dbNet_create $block skew_delay${index}_net]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      $clock_pin disconnect
      $clock_pin connect $output
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_key $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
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
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_key $inst]} continue
    lappend changed_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] moved
      }
    }
  }
  set changed 0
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
  puts $report "route: $slew_new slew cells, $slew_resized resized, $hold_new hold cells, $index delay cells,\
    $unpadded hold buffers out, [expr {$unkept + $unstaged}] clock stages out;\
    [llength $changed_insts]\
    cells placed and $changed nets routed again"
  flush $report
  global_route -congestion_iterations 100
  source flow/top/reroute.tcl
  route_changed $changed_insts $::env(OUT_DIR)/skew_drc.rpt $report
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set violations 0
  if {[file exists $::env(OUT_DIR)/skew_drc.rpt]} {
    set handle [open $::env(OUT_DIR)/skew_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts $report "route: router violations: $violations"
} else {
  puts $report "route: no cell changed"
}
close $report

# the routed result, for the last swaps on its own extraction (swap.tcl)
write_db $::env(OUT_DIR)/vt.odb

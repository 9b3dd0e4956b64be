# Top: last hold repair, timed on the extraction of the ECO's result
# The threshold stage pads hold on its estimates and then routes its new buffers, which
# in t42 took the samples into u_chan1 from +0.2 to -12.0 ps at FF on the extraction
# (the last swaps change no wire, so that stood). Each pin still under LAST_HOLD_MARGIN
# in either mode gets delay buffers in front of it where its setup at SS allows them,
# and only their nets are routed again.
source flow/top/load.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# modes, with the threshold stage's extra hold uncertainty into the partitions
proc functional {} {
  read_sdc $::env(SDC)
  unset_output_delay -clock clk_core [get_ports {scan_out[*]}]
  set_clock_uncertainty -setup 27 [get_pins u_chan*/clk_core]
  set_clock_uncertainty -hold [expr {8 + $::env(ECO_PARTITION_HOLD)}] [get_pins u_chan*/clk_core]
}
proc shift {} {
  unset_case_analysis [get_ports {scan_in[*]}]
  unset_path_exceptions -from [get_clocks clk_core] -to [get_clocks clk_ring]
  unset_path_exceptions -from [get_clocks clk_ring] -to [get_clocks clk_core]
  read_sdc $::env(SHIFT_SDC)
}

set report [open $::env(OUT_DIR)/last_hold.txt w]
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

# pins under the margin, by their worst hold over both modes
set margin $::env(LAST_HOLD_MARGIN)
set holds [dict create]
foreach mode {functional shift} {
  $mode
  slack_line "before, $mode"
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -slack_max $margin] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    set slack [get_property $end slack]
    if {![dict exists $holds $name] || $slack < [dict get $holds $name]} {
      dict set holds $name $slack
    }
  }
}
functional

# buffers for each pin
# LAST_HOLD_CELLS lists each cell with its hold gain at FF and its setup cost at SS (ps).
# A pin takes the first cell of which enough buffers fit in its setup, less the ECO's
# setup margin.
set plan {}
dict for {name hold} $holds {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  set choice "none"
  set count 0
  foreach {cell gain cost} $::env(LAST_HOLD_CELLS) {
    set wanted [expr {int(ceil(($margin - $hold) / $gain))}]
    if {$wanted * $cost <= $setup - $::env(ECO_SETUP_MARGIN)} {
      set choice $cell
      set count $wanted
      break
    }
  }
  puts $report [format "pin: %s hold %.1f ps, setup %.1f ps: %d %s" $name $hold $setup $count $choice]
  if {$count} {
    lappend plan [list $name $choice $count]
  }
}

# insertion next to the pin's driver
# insert_buffer appends a number to the names that it is given.
set dbu [$block getDbUnitsPerMicron]
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
set index 0
foreach entry $plan {
  lassign $entry name cell count
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set box [[$term getInst] getBBox]
      }
    }
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    incr index
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list $name] -location $location \
      -buffer_name last_hold$index -net_name last_hold${index}_net
  }
}
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend new_insts $inst
  }
}
puts $report "hold: [llength $new_insts] buffers on [llength $plan] pins"

# legalisation and routing of the new buffers
if {[llength $new_insts]} {
  remove_fillers
  foreach inst [$block getInsts] {
    if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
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
  set changed 0
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr changed
      }
    }
  }
  puts $report "route: $changed nets routed again"
  flush $report
  source $::env(RC_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  global_route -congestion_iterations 100
  source flow/top/reroute.tcl
  route_changed $new_insts $::env(OUT_DIR)/last_hold_drc.rpt $report
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set violations 0
  if {[file exists $::env(OUT_DIR)/last_hold_drc.rpt]} {
    set handle [open $::env(OUT_DIR)/last_hold_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts $report "route: router violations: $violations"
}
close $report

write_db $::env(OUT_DIR)/hold.odb

# Partition: drivers of pins over their slew limit, then cells of paths short of setup,
# one threshold step faster
# The routing stage repairs slew on its estimate, and in p11 the extraction read five
# pins of one net up to 0.3 ps over the 320 ps limit at SS, behind an INVx1 (R). A
# faster twin has the same footprint and pins, so the wires and their extraction stay
# as they are and nothing is routed again.
source flow/load.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
read_sdc $::env(SDC)
set report [open $::env(OUT_DIR)/slew.txt w]

proc worst_hold {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
}

# pins over their limit, from the timer's own report
proc violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    lappend pins $name
  }
  return [lsort -unique $pins]
}

# the twin one threshold step faster, or ""
proc faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
    return ""
  }
  set name $stem[dict get {R L L SL} $flavour]
  set old [[ord::get_db] findMaster $master]
  set new [[ord::get_db] findMaster $name]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]
      || [lsort [lmap term [$new getMTerms] {$term getName}]] ne [lsort [lmap term [$old getMTerms] {$term getName}]]} {
    return ""
  }
  return $name
}

set hold_before [worst_hold]
set hold_floor [expr {min($hold_before, 0.0)}]
set before [violators]
puts $report [format "before: %d pins over their slew limit, hold %.1f ps at FF" [llength $before] $hold_before]

# swaps, up to two steps a driver
set swapped [dict create]
for {set round 1} {$round <= 2} {incr round} {
  set drivers {}
  foreach name [violators] {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set changed 0
  foreach name [lsort -unique $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set twin [faster $master]
    if {$twin eq ""} {
      puts $report "slew: no faster twin for $name ($master)"
      continue
    }
    if {![dict exists $swapped $name]} {
      dict set swapped $name $master
    }
    replace_cell $cell $twin
    puts $report "swap: $name $master to $twin"
    incr changed
  }
  if {!$changed} break
}

# Hold may only fall to the floor; a swap that takes it lower goes back.
if {[worst_hold] < $hold_floor} {
  dict for {name master} $swapped {
    replace_cell [get_cells $name] $master
  }
  puts $report [format "hold fell under %.1f ps at FF: every swap undone" $hold_floor]
  set swapped [dict create]
}

set after [violators]
puts $report [format "after: %d cells swapped, %d pins over their slew limit, hold %.1f ps at FF" \
  [dict size $swapped] [llength $after] [worst_hold]]

# Setup swaps
# Cells on the paths under the margin at SS take their faster twin, capture
# registers aside, and a swap that takes hold under its floor at either corner goes
# back. p22 ended at -9.7 ps from bist_cmd[3] through five hold buffers and at
# -3.2 ps on tie_rec_valid, both a few cells long.
proc worst_slack {corner kind} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $kind] * 1e12}]
}
set setup_margin 5
set hold_floors [dict create]
foreach corner {slow fast} {
  dict set hold_floors $corner [expr {min([worst_slack $corner min], 5.0)}]
}
proc hold_kept {} {
  dict for {corner floor} $::hold_floors {
    if {[worst_slack $corner min] < $floor} {
      return 0
    }
  }
  return 1
}
puts $report [format "setup before: %.1f ps at SS" [worst_slack slow max]]
set faster_swaps [dict create]
for {set round 1} {$round <= 4 && [worst_slack slow max] < $setup_margin} {incr round} {
  set names {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -slack_max $setup_margin] {
    set endpoint [get_property $end endpoint]
    set capture [expr {[get_property $endpoint is_port] ? "" : [get_full_name [get_cells -of_objects $endpoint]]}]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {$name ne $capture && $name ni $names} {
        lappend names $name
      }
    }
  }
  set changed 0
  foreach name $names {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set twin [faster $master]
    if {$twin eq ""} continue
    replace_cell $cell $twin
    if {![hold_kept]} {
      replace_cell $cell $master
      continue
    }
    if {![dict exists $faster_swaps $name]} {
      dict set faster_swaps $name $master
    }
    puts $report "setup swap: $name $master to $twin"
    incr changed
  }
  if {!$changed} break
}
puts $report [format "setup after: %d cells swapped, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [dict size $faster_swaps] [worst_slack slow max] [worst_slack slow min] [worst_slack fast min]]
close $report
write_db $::env(OUT_DIR)/swapped.odb

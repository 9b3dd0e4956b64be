# Top: last threshold swaps, timed on the extraction of the routed threshold stage
# The threshold stage times its hold and slew repairs before it routes their cells, and
# in t20 that routing took hold at FF from +5.1 to +1.1 ps. Here only Vt twins swap,
# with the same footprint and pins, so the wires and their extraction stay as they are.
source flow/top/load.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# modes
# The extra hold uncertainty into the partitions is the threshold stage's, so that these
# swaps keep what its repairs left for flat timing.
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
functional

set report [open $::env(OUT_DIR)/swap.txt w]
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
proc worst {corner kind} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $kind] * 1e12}]
}

# margins and floors
# Setup is judged at SS and hold at FF. No swap may leave a slack under its margin,
# or under the worst slack before this stage where that is lower already.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin 5
slack_line "before, functional"
set setup_floor [expr {min($setup_margin, [worst slow max])}]
set hold_floor [expr {min($hold_margin, [worst fast min])}]
shift
slack_line "before, shift"
set hold_floor [expr {min($hold_floor, [worst fast min])}]
functional

# SLVT share, counted as the targets check does and held to a quarter
set block [ord::get_db_block]
set cells 0
set super_low 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr super_low
  }
}
set slvt_limit [expr {int(0.25 * $cells)}]

# the Vt twin one step slower (-1) or faster (+1), or ""
set flavours {R L SL}
proc twin {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set name $stem[lindex $::flavours $index]
  set old [[ord::get_db] findMaster $master]
  set new [[ord::get_db] findMaster $name]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]
      || [lsort [lmap term [$new getMTerms] {$term getName}]] ne [lsort [lmap term [$old getMTerms] {$term getName}]]} {
    return ""
  }
  return $name
}

# worst setup (max) or hold (min) slack through a cell's outputs, ps
proc room {name kind} {
  set slack 1e6
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set value [get_property $pin slack_$kind]
    if {[string is double -strict $value]} {
      set slack [expr {min($slack, $value)}]
    }
  }
  return $slack
}

# endpoints under a slack, each with the cells of its worst path
# The capture register stays out, since its own setup and hold times move with a swap.
# Names are kept, since a slack query frees the paths found.
proc misses {kind corner limit} {
  set result {}
  foreach end [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -slack_max $limit] {
    set endpoint [get_property $end endpoint]
    set capture [expr {[get_property $endpoint is_port] ? "" : [get_full_name [get_cells -of_objects $endpoint]]}]
    set names {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {$name ne $capture && $name ni $names} {
        lappend names $name
      }
    }
    lappend result [list [get_full_name $endpoint] $names]
  }
  return $result
}

proc endpoint_slack {endpoint kind} {
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} {
    set object [get_ports $endpoint]
  }
  return [get_property $object slack_$kind]
}

# one swap, kept only while the cell's outputs keep their other slack
# A slower swap in shift mode is judged on the functional setup room found before it,
# less setup_guard ps, and a faster one on the shift hold room, less hold_guard ps.
set setup_guard 30
set hold_guard 10
set swapped [dict create]
proc try_swap {name step mode} {
  if {[dict exists $::round_swaps $name]} {
    return 0
  }
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  set other [twin $master $step]
  if {$other eq ""} {
    return 0
  }
  if {$step > 0} {
    if {[string match *_SL $other] && $::super_low >= $::slvt_limit} {
      return 0
    }
    if {[dict exists $::shift_room $name] && [dict get $::shift_room $name] - $::hold_guard < $::hold_floor} {
      return 0
    }
  } elseif {$mode eq "shift"} {
    if {![dict exists $::setup_room $name] || [dict get $::setup_room $name] - $::setup_guard < $::setup_floor} {
      return 0
    }
  }
  replace_cell $inst $other
  if {$step > 0} {
    set kept [expr {[room $name min] >= $::hold_floor}]
  } elseif {$mode eq "functional"} {
    set kept [expr {[room $name max] >= $::setup_floor}]
  } else {
    set kept 1
  }
  if {!$kept} {
    replace_cell $inst $master
    return 0
  }
  if {![dict exists $::swapped $name]} {
    dict set ::swapped $name $master
  }
  dict set ::round_swaps $name $step
  incr ::super_low [expr {[string match *_SL $other] - [string match *_SL $master]}]
  return 1
}

# one endpoint: swap its path's cells, most room first, until it meets the margin
proc mend {miss kind step margin mode} {
  lassign $miss endpoint names
  set other [expr {$kind eq "min" ? "max" : "min"}]
  set ranked [lsort -real -decreasing -index 1 [lmap name $names {
    if {[twin [get_property [get_cells $name] ref_name] $step] eq ""} continue
    list $name [room $name $other]
  }]]
  set count 0
  foreach entry $ranked {
    if {[endpoint_slack $endpoint $kind] >= $margin} break
    incr count [try_swap [lindex $entry 0] $step $mode]
  }
  return $count
}

proc swap_back {name} {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  set back [twin $master [expr {-[dict get $::round_swaps $name]}]]
  replace_cell $inst $back
  incr ::super_low [expr {[string match *_SL $back] - [string match *_SL $master]}]
  if {[dict get $::swapped $name] eq $back} {
    dict unset ::swapped $name
  }
  dict unset ::round_swaps $name
}

# rounds
set slews [sta::max_slew_violation_count]
for {set round 1} {$round <= $::env(VT_ROUNDS)} {incr round} {
  set round_swaps [dict create]
  set hold_misses [misses min fast $hold_margin]
  set setup_misses [misses max slow $setup_margin]
  shift
  set shift_misses [misses min fast $hold_margin]
  set shift_room [dict create]
  foreach miss $setup_misses {
    foreach name [lindex $miss 1] {
      dict set shift_room $name [room $name min]
    }
  }
  functional
  if {![llength $hold_misses] && ![llength $setup_misses] && ![llength $shift_misses]} break

  set slower 0
  set faster 0
  foreach miss $hold_misses {
    incr slower [mend $miss min -1 $hold_margin functional]
  }
  foreach miss $setup_misses {
    incr faster [mend $miss max 1 $setup_margin functional]
  }
  set setup_room [dict create]
  foreach miss $shift_misses {
    foreach name [lindex $miss 1] {
      dict set setup_room $name [room $name max]
    }
  }
  shift
  foreach miss $shift_misses {
    incr slower [mend $miss min -1 $hold_margin shift]
  }

  # swaps back where a floor broke
  set broken [misses min fast [expr {$hold_floor - 0.01}]]
  functional
  lappend broken {*}[misses max slow [expr {$setup_floor - 0.01}]] {*}[misses min fast [expr {$hold_floor - 0.01}]]
  set reverted 0
  foreach miss $broken {
    foreach name [lindex $miss 1] {
      if {[dict exists $round_swaps $name]} {
        swap_back $name
        incr reverted
      }
    }
  }

  # slower swaps back, last first, while pins over their slew limit outnumber those before
  foreach name [lreverse [dict keys $round_swaps]] {
    if {[sta::max_slew_violation_count] <= $slews} break
    if {[dict get $round_swaps $name] < 0} {
      swap_back $name
      incr reverted
    }
  }
  puts $report "round $round: [llength $hold_misses] functional and [llength $shift_misses] shift hold misses under\
    $hold_margin ps, [llength $setup_misses] setup misses under $setup_margin ps; $slower cells slower, $faster faster,\
    $reverted back"
  slack_line "round $round, functional"
  if {![dict size $round_swaps]} break
}

shift
slack_line "after, shift"
functional
dict for {name master} $swapped {
  if {[get_property [get_cells $name] ref_name] eq $master} {
    dict unset swapped $name
  }
}
puts $report [format "swapped: %d cells; SLVT %d of %d cells, %.1f%%" [dict size $swapped] $super_low $cells \
  [expr {100.0 * $super_low / $cells}]]
dict for {name master} $swapped {
  puts $report "swap: $name $master to [get_property [get_cells $name] ref_name]"
}
write_db $::env(OUT_DIR)/eco.odb

# check on a fresh extraction
# The swaps leave the wires alone, so this extraction must time as the one above.
set timed [list [worst slow max] [worst fast min]]
shift
lappend timed [worst fast min]
functional
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT_DIR)/eco.spef
}
slack_line "extracted, functional"
set checked [list [worst slow max] [worst fast min]]
shift
slack_line "extracted, shift"
lappend checked [worst fast min]
close $report
foreach before $timed after $checked what {"functional setup at SS" "functional hold at FF" "shift hold at FF"} {
  if {abs($after - $before) > 0.5} {
    error [format "swap: %s reads %.1f ps on the new extraction, %.1f ps before" $what $after $before]
  }
}

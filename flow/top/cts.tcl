# Top clock trunks, leaf trees and timing repair at both corners
source flow/top/load.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]

# trunk geometry
# The tree builder, left to itself on a strip 30 um tall and 900 um long, hung
# clusters on unbuffered wires hundreds of microns long (a second of insertion, as
# much skew). Each clock gets a balanced binary trunk instead, laid along the strip
# from its pin: four levels of branches, whose third level stands over each
# partition's centre and feeds its clock pin, and sixteen leaves at the partitions'
# quarter points, below which the tree builder makes only local trees.
set channels [lsort -real -index 0 [lmap inst [get_cells u_chan*] {
  set box [[$block findInst [get_full_name $inst]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [get_full_name $inst]
}]]
set pitch [expr {[lindex $channels 1 0] - [lindex $channels 0 0]}]
set trunk_west [expr {[lindex $channels 0 0] - $pitch / 2.0}]
set trunk_width [expr {8 * $pitch}]
set strip_bottom [expr {double([[[$block findInst [lindex $channels 0 1]] getBBox] yMax]) / $dbu}]
set core [$block getCoreArea]
set row_height 0.27
set trunk_y [expr {floor(($strip_bottom + [$core yMax] / double($dbu)) / 2.0 / $row_height) * $row_height}]
set repeater_span 120.0

# Each new net takes a suffix: a net named like an instance makes sta read its SPEF
# nodes (name:8) as that instance's pins, and leaves the net without parasitics.
proc place_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# A run of wire from one point to another, with a repeater every repeater_span.
proc run_wire {name from_x from_y to_x to_y input} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int($length / $::repeater_span)}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set net [place_buffer ${name}_repeater$index [expr {$from_x + $fraction * ($to_x - $from_x)}] \
      [expr {$from_y + $fraction * ($to_y - $from_y)}] $net]
  }
  return $net
}

proc build_trunk {clock} {
  set port [$::block findBTerm $clock]
  set source [$port getNet]
  set box [$port getBBox]
  set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $::dbu, [$::core xMin] / double($::dbu)), \
    [$::core xMax] / double($::dbu) - 2.0)}]
  set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $::dbu, $::strip_bottom), \
    [$::core yMax] / double($::dbu) - $::row_height)}]

  # sinks off the port
  set registers {}
  set partitions {}
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $iterm
    } else {
      lappend registers $iterm
    }
    $iterm disconnect
  }

  # root at the pin and the run to the middle
  set root [place_buffer ${clock}_root $pin_x $pin_y $source]
  set middle [expr {$::trunk_west + $::trunk_width / 2.0}]
  set net [run_wire ${clock}_feed $pin_x $pin_y $middle $::trunk_y $root]
  set nodes [list [list $middle [place_buffer ${clock}_node0_0 $middle $::trunk_y $net]]]

  # branches
  for {set level 1} {$level <= 4} {incr level} {
    set offset [expr {$::trunk_width / pow(2, $level + 1)}]
    set next {}
    foreach node $nodes {
      lassign $node x net
      foreach side {-1 1} {
        set child_x [expr {$x + $side * $offset}]
        set index [llength $next]
        set name ${clock}_node${level}_$index
        set end [run_wire $name $x $::trunk_y $child_x $::trunk_y $net]
        lappend next [list $child_x $end $name]
      }
    }
    if {$level == 4} {
      set leaves $next
    } else {
      set nodes [lmap node $next {
        lassign $node x net name
        list $x [place_buffer $name $x $::trunk_y $net]
      }]
    }
    if {$level == 3} {
      set level3 $nodes
    }
  }

  # partition pins from the nodes over them
  foreach iterm $partitions {
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($::dbu)}]
    set node [lindex [lsort -real -index 0 [lmap node $level3 {list [expr {abs([lindex $node 0] - $x)}] [lindex $node 1]}]] 0 1]
    $iterm connect [place_buffer ${clock}_[[$iterm getInst] getName] $x [expr {$::strip_bottom + $::row_height}] $node]
  }

  # registers on the nearest leaf
  # The BIST command registers get a leaf of their own, hung on the node nearest to
  # them, so that they can be clocked ahead of the rest. The broadcast's two register
  # copies stand over their own halves of the row and take the nearest leaves. The core-side
  # configuration registers join them: they drive the lane gates over each partition
  # and the loop's gains, and their own inputs come from the configuration handshake
  # with most of a period to spare. So do the loop's registers, whose paths use the
  # whole period: on one leaf they share their clock down to its local tree, and lose
  # little to the derates.
  # The record registers at the north pins get one leaf over each partition, so that
  # the port registers' arrivals differ only by the leaves' balance and their own
  # small trees: spread over the shared leaves they missed the port skew limit.
  set groups [dict create]
  set broadcast_x {}
  set loop_x {}
  set port_x [dict create]
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($::dbu)}]
    set name [[$iterm getInst] getName]
    if {[regexp {^tie_(data\\?\[|valid_reg)} $name]} {
      set nearest [lindex [lsort -real -index 0 [lmap node $level3 {list [expr {abs([lindex $node 0] - $x)}] [lindex $node 0]}]] 0 1]
      set group port[lsearch -exact [lmap node $level3 {lindex $node 0}] $nearest]
      if {$group eq "port-1"} {
        error "cts: no third-level node for the port register $name"
      }
      dict lappend groups ${clock}_$group $iterm
      dict lappend port_x $group $x
      continue
    }
    if {[regexp {^(bist_cmd|cfg_[a-z_]+)\\?\[} $name]} {
      dict lappend groups ${clock}_broadcast $iterm
      lappend broadcast_x $x
      continue
    }
    if {[regexp $::loop_registers $name]} {
      dict lappend groups ${clock}_loop $iterm
      lappend loop_x $x
      continue
    }
    set leaf [lindex [lsort -real -index 0 [lmap leaf $leaves {list [expr {abs([lindex $leaf 0] - $x)}] [lindex $leaf 2]}]] 0 1]
    dict lappend groups $leaf $iterm
  }
  foreach {group places} [list broadcast $broadcast_x loop $loop_x {*}$port_x] {
    if {![llength $places]} continue
    set x [expr {[tcl::mathop::+ {*}$places] / [llength $places]}]
    set node [lindex [lsort -real -index 0 [lmap node $level3 {list [expr {abs([lindex $node 0] - $x)}] [lindex $node 1]}]] 0 1]
    lappend leaves [list $x $node ${clock}_$group]
  }
  set leaf_nets {}
  foreach leaf $leaves {
    lassign $leaf x net name
    if {![dict exists $groups $name]} continue
    set output [place_buffer $name $x $::trunk_y $net]
    foreach iterm [dict get $groups $name] {
      $iterm connect $output
      dict set ::leaf_of [[$iterm getInst] getName] $name
    }
    lappend leaf_nets $output
  }
  puts "cts: $clock trunk with [llength $leaf_nets] leaves, [llength $registers] registers, [llength $partitions] partition pins"
  return $leaf_nets
}

set loop_registers {^(u_phase_detect|u_loop_filter)\.|^(nco_step|nco_phase|nco_dev|loop_freq|loop_prop|freq_offset|mean|cfg_kp|cfg_ki|lane_pos|lane_rise)\\?\[}
set leaf_nets [concat [build_trunk clk_core] [build_trunk clk_ring]]

# leaf trees
# The clock wires are estimated on M5, which the trees use, instead of the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] -buf_list $::env(CTS_BUFFER) \
  -root_buf $::env(CTS_BUFFER) -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
global_connect
estimate_parasitics -placement

# balance
# Leaves differ in their sinks and local depth, and the partitions' registers lie the
# insertion delay of their views behind their clock pins. Each leaf that arrives early
# gets a chain of buffers behind its trunk buffer until its registers' mean meets
# the later of the latest leaf and the partitions' registers; if the leaves are the
# later, the partition pins get the chains. Two passes, at the slow corner. The
# broadcast leaf aims BROADCAST_LEAD ps earlier: the BIST command crosses half the die
# into the partitions, and the configuration registers' own inputs come from the
# handshake with most of a period to spare.
# clk_ring aims no earlier than clk_core: in shift the tester drives both in phase, and
# a ring tree ahead of the core tree put every synchronizer crossing under hold repair.
proc view_latency {clock} {
  set view [lsearch -inline $::env(CHANNEL_LIBS) *_slow.lib]
  set handle [open $view]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$clock\")" $text]
  set start [string first max_clock_tree_path $text [expr {max($start, 0)}]]
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"} $text -> latency]} {
    error "cts: no max_clock_tree_path for $clock in $view"
  }
  return $latency
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc partitions_inside {clock} {
  set pins [lmap inst [get_cells u_chan*] {arrival [get_full_name $inst]/$clock}]
  return [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [view_latency $clock]}]
}

proc leaf_means {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set sums [dict create]
  dict for {pin corners} $pins {
    set leaf [dict get $::leaf_of [[[sta::sta_to_db_pin $pin] getInst] getName]]
    dict lappend sums $leaf [expr {[dict get $corners slow] * 1e12}]
  }
  return [dict map {leaf times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# The chains' inner stages drive one buffer input each: a BUFx2 gives about the same
# delay as the tree's BUFx12 for a sixth of its switching current, and the stages are
# strung out along the row. Chains of BUFx12 at one spot were the worst point of the
# strip's supply drop.
set chain_count 0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc delay_chain {inst stages} {
  set output [$inst findITerm Y]
  set load [$output getNet]
  lassign [$inst getLocation] x y
  $output disconnect
  set net [odb::dbNet_create $::block [$inst getName]_delay[incr ::chain_count]_net]
  $net setSigType CLOCK
  $output connect $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set master [expr {$stage < $stages ? $::delay_master : $::buffer_master}]
    set buffer [odb::dbInst_create $::block $master [$inst getName]_delay[incr ::chain_count]]
    $buffer setLocation [expr {$x + round($stage * 1.08 * $::dbu)}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    if {$stage < $stages} {
      set net [odb::dbNet_create $::block [$buffer getName]_net]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm Y] connect $load
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set stage_delay 22.0
set floor 0.0
foreach clock {clk_core clk_ring} {
  for {set pass 1} {$pass <= 2} {incr pass} {
    set inside [partitions_inside $clock]
    set means [leaf_means $clock]
    set target [tcl::mathfunc::max $floor $inside {*}[dict values [dict remove $means ${clock}_broadcast]]]
    set stages [expr {int(round(($target - $inside) / $stage_delay))}]
    if {$stages > 0} {
      foreach inst [get_cells u_chan*] {
        delay_chain [$block findInst ${clock}_[get_full_name $inst]] $stages
      }
    }
    dict for {leaf mean} $means {
      set lead [expr {[string match *_broadcast $leaf] ? $::env(BROADCAST_LEAD) : 0.0}]
      set stages [expr {int(round(($target - $lead - $mean) / $stage_delay))}]
      if {$stages > 0} {
        delay_chain [$block findInst $leaf] $stages
      }
    }
    estimate_parasitics -placement
    set means [leaf_means $clock]
    set broadcast [expr {[dict exists $means ${clock}_broadcast] ? [dict get $means ${clock}_broadcast] : 0.0}]
    set means [dict values [dict remove $means ${clock}_broadcast]]
    puts [format "cts: %s pass %d, partitions' registers %.1f ps, leaves %.1f to %.1f ps, broadcast %.1f ps" \
      $clock $pass [partitions_inside $clock] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $broadcast]
  }
  set floor [partitions_inside $clock]
}
global_connect

# constraints again, with the trees built
# Port budgets now count from the registers' mean arrival.
read_sdc $::env(SDC)
estimate_parasitics -placement

# insertion, before repair
proc insertion_lines {stage} {
  set lines {}
  foreach clock {clk_core clk_ring} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner [dict keys $means] {
      set times [lmap {pin corners} $pins {dict get $corners $corner}]
      set partitions [lmap inst [get_cells u_chan*] {arrival [get_full_name $inst]/$clock}]
      lappend lines [format "%s, %s, %s: top registers %.1f ps mean, within %.1f ps; partition pins %.1f to %.1f ps" \
        $stage $clock $corner [expr {[dict get $means $corner] * 1e12}] \
        [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12}] \
        [tcl::mathfunc::min {*}$partitions] [tcl::mathfunc::max {*}$partitions]]
    }
  }
  return $lines
}
set insertion [insertion_lines tree]
foreach line $insertion {
  puts "cts: $line"
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/setup_tree.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/hold_tree.rpt
puts [format "cts: before repair, setup %.1f ps slow, hold %.1f ps fast" \
  [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]]

# repair, functional mode at both corners
# The test inputs are constant here, which would leave their fanout unbuffered.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(SDC)
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# repair, scan shift
# Shift paths are held by case analysis in the functional mode; their hold is
# repaired under the shift constraints, then the functional ones come back. The
# functional crossing bounds go first, since the shift constraints time the two
# clocks together and a later read does not remove an exception.
unset_case_analysis [get_ports {scan_in[*]}]
unset_path_exceptions -from [get_clocks clk_core] -to [get_clocks clk_ring]
unset_path_exceptions -from [get_clocks clk_ring] -to [get_clocks clk_core]
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set shift_hold [lmap corner {slow fast} {sta::worst_slack_scene [sta::find_scene $corner] min}]
read_sdc $::env(SDC)
# The functional constraints leave the scan outputs free; their shift budget goes.
unset_output_delay -clock clk_core [get_ports {scan_out[*]}]

# legalisation
# No optimize_mirroring here: in two runs of the same inputs it mirrored 11,394 and
# 11,393 cells, and the one cell's orientation changed every later stage.
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

# report
set report [open $::env(OUT_DIR)/report.txt w]
foreach line [concat $insertion [insertion_lines repaired]] {
  puts $report $line
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s: setup %.1f ps, total %.1f ps, hold %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
puts $report [format "shift, before legalisation: hold %.1f ps slow, %.1f ps fast" \
  [expr {[lindex $shift_hold 0] * 1e12}] [expr {[lindex $shift_hold 1] * 1e12}]]
close $report

report_clock_latency -include_internal_latency -digits 1 > $::env(OUT_DIR)/latency.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/hold.rpt
report_checks -path_delay max -corner slow -to [get_ports {tie_data[*] tie_valid}] -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/tie_output.rpt
write_db $::env(OUT_DIR)/cts.odb

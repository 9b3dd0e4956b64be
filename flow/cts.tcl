# Clock tree, SRAM clock taps and timing repair at both corners
source flow/load.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well apart
# from the registers; they are tapped from the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    lappend macro_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# tree
# The platform's clock wire estimate is 51 ohm/um; the tree runs on M5, at 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER) -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
global_connect
estimate_parasitics -placement

# SRAM clock taps
# Each macro gets a clock buffer of its own, next to its clock pins, fed from the
# tree buffer that brings the macro's clock closest to SRAM_LEAD ahead of the
# registers' mean. The few nearest candidates by arrival and distance are tried
# in turn and measured. Hung straight on a tree net, the macro's pins and the run
# out to them slowed every register below that net by up to 100 ps; a tap buffer
# at the tree buffer instead took up to 100 ps on its own run out.
proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend found $inst
        lappend next $output
      }
    }
    set nets $next
  }
  return $found
}

set clock_core [[$block findBTerm clk_core] getNet]
set candidates [tree_buffers $clock_core]
set target [expr {[mean_clock_arrival clk_core slow] - $::env(SRAM_LEAD)}]
set tapped [dict create]
foreach entry $macro_clocks {
  lassign $entry pin clock_net
  if {$clock_net ne $clock_core} {
    error "cts: [$pin getName] is not clocked by clk_core"
  }
  dict lappend tapped [$pin getInst] $pin
}
dict for {macro pins} $tapped {
  set first [lindex $pins 0]
  lassign [$first getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set inward [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set name [lindex [split [$macro getName] .] 0]_clock
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUFFER)] ${name}_buffer]
  $tap setLocation [expr {$pin_x + $inward * 3 * $dbu}] $pin_y
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }

  set ranked {}
  foreach buffer $candidates {
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
    lappend ranked [list [expr {abs($arrival + $::env(SRAM_TAP_DELAY) - $target) + 0.5 * $distance}] $buffer]
  }
  set best ""
  set best_error 1e30
  set pin_name [$macro getName]/[[$first getMTerm] getName]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
    set buffer [lindex $entry 1]
    [$tap findITerm A] connect [[$buffer findITerm Y] getNet]
    estimate_parasitics -placement
    set error [expr {abs([get_property [get_pins $pin_name] arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best $buffer
      set best_error $error
    }
    [$tap findITerm A] disconnect
  }
  [$tap findITerm A] connect [[$best findITerm Y] getNet]
}
global_connect
estimate_parasitics -placement

# constraints again, with the tree built
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# repair, functional mode at both corners
# The test inputs are constant here, which would leave their fanout unbuffered.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(SDC)
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# repair, scan shift
# Shift paths are held by case analysis in the functional mode; their hold is
# repaired under the shift constraints, then the functional ones come back.
unset_case_analysis [get_ports {scan_in[*]}]
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_sdc $::env(SDC)

# legalisation
# No optimize_mirroring here: with the same inputs at eight threads it gave 212,689.4 um
# of wire in three runs and 212,689.2 um in one taken under load (the release
# candidate's partition and run p14), and the one cell's orientation changed every
# later stage.
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

# report
set report [open $::env(OUT_DIR)/report.txt w]
foreach clock {clk_core clk_ring} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner [dict keys $means] {
    set times [lmap {pin corners} $pins {dict get $corners $corner}]
    puts $report [format "%s, %s: insertion %.1f ps, registers within %.1f ps" $clock $corner \
      [expr {[dict get $means $corner] * 1e12}] \
      [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12}]]
  }
}
foreach entry $macro_clocks {
  set pin [lindex $entry 0]
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  puts $report [format "%s: %.1f ps, registers %.1f ps, slow" $name \
    [get_property [get_pins $name] arrival_max_rise] [mean_clock_arrival clk_core slow]]
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s: setup %.1f ps, total %.1f ps, hold %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/hold.rpt
write_db $::env(OUT_DIR)/cts.odb

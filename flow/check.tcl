# Design checks on a placed database, one constraint mode a session
source flow/load.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set report [open $::env(REPORT) a]
puts $report "mode $::env(MODE): $::env(SDC)"

# constraints that match nothing
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    lappend failures "sdc: $line"
  }
}

# unconstrained endpoints, clocks and loops
# check_setup's return value does not tell, so its report is read instead.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
  puts $findings
  foreach line [split $findings \n] {
    if {[string match Warning* $line]} {
      lappend failures "constraints: $line"
    }
  }
}

if {$::env(MODE) eq [lindex $::env(MODES) 0]} {
  # macros
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name: [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name: outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name: off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend failures "macro $name: orientation [$inst getOrient] turns its M4 pins off their tracks"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro $name: overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  puts $report "macros: [llength $boxes]"

  # supplies
  # Every supply pin must be on its net; the grid itself must reach every macro.
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_pins
        if {$open_pins <= 10} {
          lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  puts $report "supply pins off their nets: $open_pins"
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend failures "supply: $net grid: $message"
    }
  }
}

foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "mode $::env(MODE): [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
exit [expr {[llength $failures] > 0}]

# Clock insertion delay at the port registers of one level, at one corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(RC_TCL)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# port registers
# Test controls and the resets reach nearly every register, so only the data ports
# count. The walk crosses combinational cells to the first register or macro; at the
# top, a partition stands for its own port registers.
set block [ord::get_db_block]
set skip {clk_* scan_* test_mode rst_*}
proc stop {master} {
  return [expr {[$master isBlock] || [$master isSequential] || [regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]}]
}

set registers [dict create]
set seen [dict create]
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL" || [llength [lmap pattern $skip {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward [$bterm getNet]
  } else {
    lappend backward [$bterm getNet]
  }
}
while {[llength $forward]} {
  set net [lindex $forward end]
  set forward [lreplace $forward end end]
  if {[dict exists $seen F$net]} continue
  dict set seen F$net 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[stop [$inst getMaster]]} {
      dict set registers [$inst getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend forward [$output getNet]
      }
    }
  }
}
while {[llength $backward]} {
  set net [lindex $backward end]
  set backward [lreplace $backward end end]
  if {[dict exists $seen B$net]} continue
  dict set seen B$net 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    if {[stop [$inst getMaster]]} {
      dict set registers [$inst getName] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
        lappend backward [$input getNet]
      }
    }
  }
}

set report [open $::env(REPORT) w]
foreach name [dict keys $registers] {
  set cell [get_cells $name]
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "latency %s %s %s %s" [get_full_name $pin] [join [lsort $clocks] ,] \
      [expr {$arrival eq "" ? "none" : [format %.2f $arrival]}] [get_property [get_lib_cells -of_objects $cell] name]]
  }
}
close $report

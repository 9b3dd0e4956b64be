# Scan links where a chain changes clock, and the cells that drive each scan output
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set report [open $::env(REPORT) w]

proc lookup {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  return $inst
}

# Buffers and inverters between two points of a chain are passed over.
proc driver_of {net} {
  for {set hop 0} {$hop < 32 && $net ne "NULL"} {incr hop} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list NULL $net none]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list $inst $net [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list NULL NULL none]
}

proc clock_root {inst} {
  lassign [driver_of [[$inst findITerm CLK] getNet]] root net
  if {$net eq "NULL"} {
    return none
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return [$net getName]
}

set handle [open $::env(REQUEST)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] != 3} continue
  lassign $line chain previous next
  set launch [lookup $previous]
  set capture [lookup $next]
  if {$launch eq "NULL" || $capture eq "NULL"} {
    puts $report "link $chain missing [expr {$launch eq "NULL" ? $previous : $next}]"
    continue
  }
  lassign [driver_of [[$capture findITerm SI] getNet]] latch net
  if {$latch eq "NULL" || [$latch findITerm D] eq "NULL" || [$latch findITerm QN] ne "NULL"} {
    set name [expr {$latch eq "NULL" ? "none" : [[$latch getMaster] getName]}]
    puts $report "link $chain nolatch $name"
    continue
  }
  lassign [driver_of [[$latch findITerm D] getNet]] source net
  set source_name [expr {$source eq "NULL" ? "none" : [string map {\\ {}} [$source getName]]}]
  puts $report "link $chain latch [[$latch getMaster] getName] [clock_root $latch] [clock_root $launch] [clock_root $capture] $source_name"
}
close $handle

# scan outputs
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
  lassign [driver_of [$bterm getNet]] last net pin
  puts $report "output $chain [expr {$last eq "NULL" ? "none" : [string map {\\ {}} [$last getName]]}] $pin"
}

# scan inputs of partition blocks
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_in\[\d+\]$} $pin]} continue
    lassign [driver_of [$iterm getNet]] source net
    set port none
    if {$source eq "NULL" && $net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
      }
    }
    puts $report "input [$inst getName] $pin $port"
  }
}
close $report

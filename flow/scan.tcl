# Scan insertion on the globally placed block
# No timing is read: the timer would follow each of the thousands of edits.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no net on port $name"
  }
  return [$bterm getNet]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set clock_nets [dict create [port_net clk_core] clk_core [port_net clk_ring] clk_ring]
set scan_enable [port_net scan_en]

# scan twins
# SDFH has no set or reset and only a QN output, like the DFFHQN it replaces; the
# new instance takes the old name so that the registers keep the RTL's names.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN(x\d+)} [$master getName] {SDFH\1} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan: no $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_nets $clock_net]} {
    error "scan: $name is clocked by [$clock_net getName], not by a clock port"
  }
  lappend flops $inst
}
set flop_count [llength $flops]
puts "scan: $flop_count flops swapped for their scan twins"

# synchronizer pairs
# A first stage stays right ahead of its second stage, so no chain ends on it and
# its output feeds nothing new. The second stage lies behind the reset gate.
proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      set output [$load findITerm Y]
      if {$output ne "NULL" && ![string match SDFH* $master]} {
        set next [$output getNet]
      }
    }
    set net $next
  }
  return NULL
}

set paired [dict create]
set units {}
foreach inst $flops {
  if {![regexp {\.meta(\\?\[\d+\\?\])?_reg$} [$inst getName]]} continue
  set second [next_flop $inst]
  if {$second eq "NULL"} {
    error "scan: no second stage after [$inst getName]"
  }
  dict set paired [$inst getName] 1
  dict set paired [$second getName] 1
  lappend units [list $inst $second]
  puts "scan: [$inst getName] -> [$second getName]"
}
puts "scan: [llength $units] synchronizer stages kept in pairs"
foreach inst $flops {
  if {![dict exists $paired [$inst getName]]} {
    lappend units [list $inst]
  }
}

# chains by location
# Each clock's units, sorted west to east, are cut into one slice a chain of equal
# flop counts. A chain snakes down its clk_core slice in bands, crosses one lock-up
# latch, and snakes back up its clk_ring slice to the north edge.
set band [expr {round(2.16 * $dbu)}]
foreach clock {clk_core clk_ring} {
  set keyed {}
  set total 0
  foreach unit $units {
    set inst [lindex $unit 0]
    if {[dict get $clock_nets [[$inst findITerm CLK] getNet]] ne $clock} continue
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $unit]
    incr total [llength $unit]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set slice 0
  set count 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set slices($clock,$chain) {}
  }
  foreach entry $keyed {
    set size [llength [lindex $entry 2]]
    if {$count + $size / 2.0 > ($slice + 1) * double($total) / $chain_count && $slice < $chain_count - 1} {
      incr slice
    }
    lappend slices($clock,$slice) $entry
    incr count $size
  }
}

proc snake {entries downward} {
  set banded {}
  foreach entry $entries {
    lassign $entry x y unit
    set row [expr {$y / $::band}]
    lappend banded [list [expr {$downward ? -$row : $row}] $x $unit]
  }
  set order {}
  set turn 0
  foreach row [lsort -unique -integer [lmap entry $banded {lindex $entry 0}]] {
    set members [lsort -integer -index 1 [lsearch -all -inline -index 0 $banded $row]]
    if {$turn % 2} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order {*}[lindex $member 2]
    }
    incr turn
  }
  return $order
}

set clock_core [port_net clk_core]
file mkdir [file dirname $::env(CHAINS)]
set listing [open $::env(CHAINS) w]
puts $listing "# chain position instance clock"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set core [snake $slices(clk_core,$chain) 1]
  set ring [snake $slices(clk_ring,$chain) 0]

  # scan input buffer
  set port [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set source [port_net "scan_in\[$chain\]"]
  set buffer [new_cell BUFx2_ASAP7_75t_L "scan_in${chain}_buffer" [$port xMin] [expr {[$port yMin] - 2 * $band}]]
  [$buffer findITerm A] connect $source
  set previous [odb::dbNet_create $block "scan_in${chain}_buffered"]
  [$buffer findITerm Y] connect $previous

  set position 0
  foreach inst [concat $core $ring] {
    if {$position == [llength $core] && [llength $core] && [llength $ring]} {
      # Shift crosses into clk_ring: the latch holds the last clk_core bit for half a period.
      lassign [$inst getLocation] x y
      set latch [new_cell DLLx1_ASAP7_75t_L "scan_lockup$chain" $x $y]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $clock_core
      set previous [odb::dbNet_create $block "scan_lockup${chain}_q"]
      [$latch findITerm Q] connect $previous
    }
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
    puts $listing "$chain $position [string map {\\ {}} [$inst getName]] [dict get $clock_nets [[$inst findITerm CLK] getNet]]"
    incr position
  }
  lappend lengths $position

  # scan output
  # The tie buffer on the port becomes its output buffer, fed by the chain's last flop.
  set target [port_net "scan_out\[$chain\]"]
  set driver "NULL"
  foreach iterm [$target getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is not driven by a tie buffer"
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $previous
  set port [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  $driver setLocation [$port xMin] [expr {[$port yMin] - 2 * $band}]
}
close $listing
puts "scan: chain lengths $lengths"

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {[lindex [lsort -integer $lengths] 0] == 0 || $longest > 1.1 * $shortest} {
  error "scan: chains out of balance: $lengths"
}
if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
  error "scan: [tcl::mathop::+ {*}$lengths] flops on chains, $flop_count in the block"
}

global_connect
write_db $::env(OUT_DIR)/scan.odb
write_def $::env(OUT_DIR)/scan.def

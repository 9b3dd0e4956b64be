# Scan insertion on the globally placed block
# No timing is read: the timer would follow each of the thousands of edits.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# scan twins and synchronizer pairs
source flow/scan_swap.tcl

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

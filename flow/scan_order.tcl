# Partition chain order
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

proc chain_order {chain} {
  return [list [snake $::slices(clk_core,$chain) 1] [snake $::slices(clk_ring,$chain) 0]]
}

# The scan ports are on the north edge, and their buffers stand two bands below.
proc port_cell_location {port} {
  return [list [$port xMin] [expr {[$port yMin] - 2 * $::band}]]
}

# Top chain order
# The strip runs the length of the die with the scan ports at its west end. Each
# clock's units are cut by height into one band a chain, and each band into a lower
# and an upper half: a chain runs east through one half of its clk_core band and back
# west through the other, crosses one lock-up latch, and ends in its half of the
# clk_ring flops, which sit at the west pins. Within a half the flops are taken in
# 4.32 um columns, up one column and down the next.
proc by_height {entries parts} {
  set sorted [lsort -integer -index 1 $entries]
  set total 0
  foreach entry $sorted {
    incr total [llength [lindex $entry 2]]
  }
  set slices {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend slices {}
  }
  set part 0
  set count 0
  foreach entry $sorted {
    set size [llength [lindex $entry 2]]
    if {$count + $size / 2.0 > ($part + 1) * double($total) / $parts && $part < $parts - 1} {
      incr part
    }
    lset slices $part [concat [lindex $slices $part] [list $entry]]
    incr count $size
  }
  return $slices
}

set column [expr {round(4.32 * $dbu)}]
proc columns {entries eastward} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y unit
    set index [expr {$x / $::column}]
    lappend keyed [list [expr {$eastward ? $index : -$index}] $y $unit]
  }
  set order {}
  set turn 0
  foreach index [lsort -unique -integer [lmap entry $keyed {lindex $entry 0}]] {
    set members [lsort -integer -index 1 [lsearch -all -inline -index 0 $keyed $index]]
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

foreach clock {clk_core clk_ring} {
  set keyed {}
  foreach unit $units {
    set inst [lindex $unit 0]
    if {[dict get $clock_nets [[$inst findITerm CLK] getNet]] ne $clock} continue
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $unit]
  }
  set bands($clock) [by_height $keyed $chain_count]
}

proc chain_order {chain} {
  lassign [by_height [lindex $::bands(clk_core) $chain] 2] lower upper
  return [list [concat [columns $lower 1] [columns $upper 0]] [columns [lindex $::bands(clk_ring) $chain] 1]]
}

# The scan ports are on the west edge, and their buffers stand two columns east.
proc port_cell_location {port} {
  return [list [expr {[$port xMax] + 2 * $::column}] [$port yMin]]
}

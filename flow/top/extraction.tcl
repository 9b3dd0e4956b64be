# Extracted parasitics read again after a session's edits
# The ECO and threshold stages edit the routed layout and time the result on its
# extraction, with placement estimates for what they change. Read whole, the file
# gave a net whose connections had changed its old RC network, in which a new load
# has no node and sees no wire: after a delay stage went in ahead of
# clk_core_u_chan1 on a trial of t21's route, setup into the partition read 41.6 ps
# less and out of it 44.2 ps more, as if its clock came 42 ps earlier where a stage
# adds about 16 ps, and the ECO's log of t23 warned of over 1,000 such pins
# (STA-1651). Here the nets whose connections differ from the extracted
# layout's are left out of the file (flow/top/spef_except.py), so that the estimate
# stands for them, and the file's figures for every other net.

proc extraction_terminals {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# the connections of every signal net and the place of every cell, as extracted
proc extraction_snapshot {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [extraction_terminals $net]
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return [dict create nets $nets places $places]
}

# A net that traded one load pin for the same pin of a cell within this distance of
# the old one (um) keeps its extracted network, with the new pin on the old node: a
# delay stage beside a clock buffer, or the buffer again when the stage comes out.
# The wire is then the routed one, where a placement estimate of a long clock wire
# read the partitions' clocks up to 50 ps early at SS on t26's route (trial t28).
set extraction_near 20.0

# placement estimates for every net, then the file for the nets that kept their
# connections or traded one load for a near one
proc read_extraction {spef snapshot} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict get $snapshot nets]
  set places [dict get $snapshot places]
  set lines {}
  set left 0
  set moved 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets $name]} continue
    set before [dict get $nets $name]
    set now [extraction_terminals $net]
    if {$before eq $now} continue
    set gone [lmap terminal $before {expr {$terminal in $now ? [continue] : $terminal}}]
    set new [lmap terminal $now {expr {$terminal in $before ? [continue] : $terminal}}]
    set near 0
    if {[llength $gone] == 1 && [llength $new] == 1} {
      lassign [lindex $gone 0] old_inst old_pin
      lassign [lindex $new 0] new_inst new_pin
      set iterm [[$block findInst $new_inst] findITerm $new_pin]
      if {$old_pin eq $new_pin && [$iterm isInputSignal] && [dict exists $places $old_inst]} {
        lassign [dict get $places $old_inst] x0 y0
        lassign [[$block findInst $new_inst] getLocation] x1 y1
        set near [expr {hypot($x1 - $x0, $y1 - $y0) / $dbu <= $::extraction_near}]
      }
    }
    if {$near} {
      lappend lines "$name $old_inst:$old_pin $new_inst:$new_pin"
      incr moved
    } else {
      lappend lines $name
      incr left
    }
  }
  set names $::env(OUT_DIR)/changed_nets.txt
  set handle [open $names w]
  puts $handle [join $lines \n]
  close $handle
  set kept $::env(OUT_DIR)/unchanged.spef
  puts [exec python3 flow/top/spef_except.py $spef $names $kept]
  foreach corner {slow fast} {
    read_spef -corner $corner $kept
  }
}

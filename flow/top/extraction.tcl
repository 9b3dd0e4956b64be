# Extracted parasitics read again after a session's edits
# The ECO and threshold stages edit the routed layout and time the result on its
# extraction, with placement estimates for what they change. Read whole, the file
# gave a net whose connections had changed its old RC network, in which a new load
# has no node and sees no wire: after a delay stage went in ahead of
# clk_core_u_chan1 on a trial of t21's route, the partition's clock read 42 ps
# earlier at SS, not 16 ps later, and sign-off's log counted over 1,000 such pins in
# t23's ECO (STA-1651). Here the nets whose connections differ from the extracted
# layout's are left out of the file (flow/top/spef_except.py), so that the estimate
# stands for them, and the file's figures for every other net.

proc extraction_terminals {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# the connections of every signal net, as extracted
proc extraction_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set snapshot [$net getName] [extraction_terminals $net]
  }
  return $snapshot
}

# placement estimates for every net, then the file for the nets that kept their
# connections
proc read_extraction {spef snapshot} {
  estimate_parasitics -placement
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $snapshot $name]} continue
    if {[dict get $snapshot $name] ne [extraction_terminals $net]} {
      lappend changed $name
    }
  }
  set names $::env(OUT_DIR)/changed_nets.txt
  set handle [open $names w]
  puts $handle [join $changed \n]
  close $handle
  set kept $::env(OUT_DIR)/unchanged.spef
  puts [exec python3 flow/top/spef_except.py $spef $names $kept]
  foreach corner {slow fast} {
    read_spef -corner $corner $kept
  }
}

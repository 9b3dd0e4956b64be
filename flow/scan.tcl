# Scan insertion: the level's flops on chains FIRST_CHAIN and up
# No timing is read: the timer would follow each of the thousands of edits.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set first_chain $::env(FIRST_CHAIN)

# scan twins and synchronizer pairs
source flow/scan_swap.tcl

# chains by location
# The level's file gives each chain's clk_core and clk_ring flops in order, and where
# the port buffers stand.
source $::env(SCAN_ORDER)

# The cells that held a scan output low go once the chain drives it.
proc prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set clock_core [port_net clk_core]
file mkdir [file dirname $::env(CHAINS)]
set listing [open $::env(CHAINS) w]
puts $listing "# chain position instance clock"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_index [expr {$first_chain + $chain}]
  lassign [chain_order $chain] core ring

  # scan input buffer
  set port [[$block findBTerm "scan_in\[$port_index\]"] getBBox]
  set source [port_net "scan_in\[$port_index\]"]
  set buffer [new_cell BUFx2_ASAP7_75t_L "scan_in${port_index}_buffer" {*}[port_cell_location $port]]
  [$buffer findITerm A] connect $source
  set previous [odb::dbNet_create $block "scan_in${port_index}_buffered"]
  [$buffer findITerm Y] connect $previous

  set position 0
  foreach inst [concat $core $ring] {
    if {$position == [llength $core] && [llength $core] && [llength $ring]} {
      # Shift crosses into clk_ring: the latch holds the last clk_core bit for half a period.
      lassign [$inst getLocation] x y
      set latch [new_cell DLLx1_ASAP7_75t_L "scan_lockup$port_index" $x $y]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $clock_core
      set previous [odb::dbNet_create $block "scan_lockup${port_index}_q"]
      [$latch findITerm Q] connect $previous
    }
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
    puts $listing "$chain $position [string map {\\ {}} [$inst getName]] [dict get $clock_nets [[$inst findITerm CLK] getNet]]"
    incr position
  }
  lappend lengths $position

  # scan output
  # The buffer that drives the port from its tie cell becomes its output buffer, fed
  # by the chain's last flop.
  set target [port_net "scan_out\[$port_index\]"]
  set driver "NULL"
  foreach iterm [$target getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan: scan_out\[$port_index\] is not driven by a tie buffer"
  }
  set held [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $previous
  prune $held
  set port [[$block findBTerm "scan_out\[$port_index\]"] getBBox]
  $driver setLocation {*}[port_cell_location $port]
}
close $listing
puts "scan: chain lengths $lengths"

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || $longest > 1.1 * $shortest} {
  error "scan: chains out of balance: $lengths"
}
if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
  error "scan: [tcl::mathop::+ {*}$lengths] flops on chains, $flop_count in the block"
}

# legalisation
# The scan twins are wider than the flops they replace. A level that inserts scan on
# its global placement is legalized by its detailed placement stage.
global_connect
if {$::env(SCAN_LEGALIZE)} {
  detailed_placement
  check_placement
}
write_db $::env(OUT_DIR)/scan.odb
write_def $::env(OUT_DIR)/scan.def

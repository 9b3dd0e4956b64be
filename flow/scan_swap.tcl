# netlist helpers
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $::block [string map {[ _ ] {}} $name]]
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
  set orientation [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orientation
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
# its output feeds nothing new. The second stage may lie behind a reset gate.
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

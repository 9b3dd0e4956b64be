# Floorplan, layer, Vt and broadcast measurements of one level, for scripts/targets.py
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(LEVEL)
set report [open $::env(REPORT) w]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc sequential {master} {
  return [expr {[$master isSequential] || [regexp {^(DFF|SDF|DLL|DHL|ASYNC_DFF)} [$master getName]]}]
}

# outline and core
puts $report "die [box_um [$block getDieArea]]"
puts $report "core [box_um [$block getCoreArea]]"

# area and Vt mix
# Taps count as cells and fill and decap do not; blocks and SRAMs count as macros.
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours [dict create L 0 R 0 SL 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[physical_only $master]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr flavours other
  }
}
puts $report [format "area cells %.3f macros %.3f" $cell_area $macro_area]
puts $report "vt cells $cells [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [dict get $flavours other]"

# partitions in the top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdr_channel"} {
    puts $report "partition [$inst getName] [box_um [$inst getBBox]] [$inst getOrient]"
  }
}

# layers
# Signal wires, supply shapes by kind and port pins, each with the layers they use.
set signal_layers {}
set wired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set signal_layers [$layer getName] 1
    }
  }
}
puts $report "signal_wires $wired [dict keys $signal_layers]"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        dict set supply_layers "VIA:[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]" 1
      } else {
        dict set supply_layers "[$box getWireShapeType]:[[$box getTechLayer] getName]" 1
      }
    }
  }
}
puts $report "supply_shapes [lsort [dict keys $supply_layers]]"

set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers "[$bterm getSigType]:[[$box getTechLayer] getName]" 1
    }
  }
}
puts $report "pins [lsort [dict keys $pin_layers]]"

# PLL keep-out
# Anything that reaches into the square counts: a cell, a row, a pin, a supply
# shape, or a point of a routed wire.
if {$level eq "top"} {
  set die [$block getDieArea]
  set size [expr {round($::env(KEEPOUT) * $dbu)}]
  set left [expr {[$die xMax] - $size}]
  set bottom [expr {[$die yMax] - $size}]
  puts $report "keepout [um $left] [um $bottom] [um [$die xMax]] [um [$die yMax]]"
  proc inside {x0 y0 x1 y1} {
    return [expr {$x1 > $::left && $y1 > $::bottom && $x0 < [[$::block getDieArea] xMax] && $y0 < [[$::block getDieArea] yMax]}]
  }
  proc box_inside {box} {
    return [inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set hits [dict create cells 0 rows 0 pins 0 supply 0 wires 0]
  set examples [dict create]
  proc hit {kind name} {
    dict incr ::hits $kind
    if {![dict exists $::examples $kind]} {
      dict set ::examples $kind $name
    }
  }
  foreach inst [$block getInsts] {
    if {[box_inside [$inst getBBox]]} {
      hit cells [$inst getName]
    }
  }
  foreach row [$block getRows] {
    if {[box_inside [$row getBBox]]} {
      hit rows [$row getName]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[box_inside $box]} {
          hit pins [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[box_inside $box]} {
          hit supply [$net getName]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set previous {}
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {![llength $previous]} {
          set previous [list $x $y]
        }
        lassign $previous px py
        if {[inside [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px) + 1}] [expr {max($y, $py) + 1}]]} {
          hit wires [$net getName]
        }
        set previous [list $x $y]
      }
    }
  }
  dict for {kind count} $hits {
    puts $report "keepout_hits $kind $count [expr {[dict exists $examples $kind] ? [dict get $examples $kind] : "-"}]"
  }
}

# register stages
# A breadth-first walk in register stages: a combinational cell passes its depth
# on, a flop entered at D (never at SI, which would follow the chains) or an SRAM
# adds one, and a partition ends the walk. It records the least depth at which
# each wanted pin is reached.
proc walk {sources wanted_proc} {
  set seen [dict create]
  set frontier $sources
  set depth 0
  set found [dict create]
  while {[llength $frontier] && $depth < 64} {
    set next {}
    set queue $frontier
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lreplace $queue end end]
      if {[dict exists $seen $net]} continue
      dict set seen $net $depth
      if {[$net getSigType] in {POWER GROUND}} continue
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set key [$wanted_proc $inst $pin]
        if {$key ne ""} {
          if {![dict exists $found $key]} {
            dict set found $key $depth
          }
          continue
        }
        if {[$master getName] eq "cdr_channel"} {
          continue
        } elseif {[$master isBlock]} {
          set step 1
        } elseif {[sequential $master]} {
          if {$pin ne "D"} continue
          set step 1
        } else {
          set step 0
        }
        foreach output [$inst getITerms] {
          if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
          if {$step} {
            lappend next [$output getNet]
          } else {
            lappend queue [$output getNet]
          }
        }
      }
    }
    set frontier $next
    incr depth
  }
  return $found
}

if {$level eq "top"} {
  # edge stream of each partition to the broadcast pins of every partition
  proc broadcast_pin {inst pin} {
    if {[[$inst getMaster] getName] ne "cdr_channel"} {
      return ""
    }
    if {[regexp {^bc_phase\[(\d+)\]$} $pin -> bit]} {
      return [list [$inst getName] $bit]
    }
    return ""
  }
  foreach name [lsort -dictionary [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getName] eq "cdr_channel" ? [$inst getName] : [continue]}}]] {
    set inst [$block findInst $name]
    set sources {}
    foreach iterm [$inst getITerms] {
      if {[regexp {^edge_out\[\d+\]$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend sources [$iterm getNet]
      }
    }
    puts $report "edge_pins [$inst getName] [llength $sources]"
    dict for {key depth} [walk $sources broadcast_pin] {
      puts $report "broadcast [$inst getName] [join $key] $depth"
    }
  }
} else {
  # broadcast pins to the phase input register
  proc phase_register {inst pin} {
    if {$pin eq "D" && [regexp {^ph_q\[(\d+)\]_reg$} [string map {\\ {}} [$inst getName]] -> bit]} {
      return $bit
    }
    return ""
  }
  for {set bit 0} {[set bterm [$block findBTerm "bc_phase\[$bit\]"]] ne "NULL"} {incr bit} {
    set found [walk [list [$bterm getNet]] phase_register]
    if {[dict exists $found $bit]} {
      puts $report "phase_input $bit [expr {[dict get $found $bit] + 1}]"
    } else {
      puts $report "phase_input $bit none"
    }
  }

  # edge output register
  # Each edge_out pin must hang on its register through buffers or inverters only.
  for {set bit 0} {[set bterm [$block findBTerm "edge_out\[$bit\]"]] ne "NULL"} {incr bit} {
    set net [$bterm getNet]
    set source none
    for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} break
      set master [$driver getMaster]
      if {[sequential $master]} {
        set source [string map {\\ {}} [$driver getName]]
        break
      }
      set inputs [lmap iterm [$driver getITerms] {
        expr {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" ? $iterm : [continue]}}]
      if {![llength $inputs]} {
        set source constant
        break
      }
      if {[llength $inputs] != 1} {
        set source "logic:[$driver getName]"
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    puts $report "edge_source $bit $source"
  }
}

# clock tree
# Registers hung straight on a clock port mean that no tree is built yet.
foreach clock {clk_core clk_ring} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    puts $report "clock_port $clock missing"
    continue
  }
  set direct 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[sequential [[$iterm getInst] getMaster]]} {
      incr direct
    }
  }
  puts $report "clock_port $clock $direct"
}

close $report

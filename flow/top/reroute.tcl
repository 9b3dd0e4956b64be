# Detailed routing of the nets without wires, with one retry
proc route_changed {changed_insts drc_file report} {
  set block [ord::get_db_block]

  # kept wires that end on a cell's pin at a gcell line
  # The router cuts its wires at its workers' edges, which are gcell lines, and a later
  # pass takes a wire end on its worker's edge that lies on a pin for that pin's
  # connection. The D, SI and SE pins of the ASAP7 scan flops have an M2 bar about 1 um
  # long, so such an end can sit on the bar while all the pin's access points lie across
  # the line, and the router then stops with DRT-1231. In t20 the ECO stopped so in its
  # second pass on u_bist_ctrl.signature[4][10]_reg/SE, whose net11655 ended on the bar
  # at x = 503.88 um, gcell line 884, and the router draws that net the same way again.
  # We route these few nets again too. The partitions' pins are centred on gcell lines,
  # so their access point is on the edge itself.
  set lines_x [dict create]
  set lines_y [dict create]
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set edge_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set ends {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
          lappend ends $x $y [[$decoder getLayer] getName]
        }
      }
    }
    if {![llength $ends]} continue
    set on_pin 0
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isCore]} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        foreach {x y layer_name} $ends {
          if {$layer_name eq [$layer getName] && $x >= [$box xMin] && $x <= [$box xMax] &&
              $y >= [$box yMin] && $y <= [$box yMax]} {
            set on_pin 1
          }
        }
      }
    }
    if {$on_pin} {
      odb::dbWire_destroy $wire
      lappend edge_nets [$net getName]
    }
  }
  puts $report "route: [llength $edge_nets] more nets routed again for a wire end on a pin at a gcell line"
  puts "route: routed again for a wire end on a pin at a gcell line: [join $edge_nets]"
  flush $report

  # The nets above keep the guides of the global route before this call.
  if {![catch {detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter 20} message]} {
    return
  }

  # retry
  # A stop of another kind still gets the old retry, which reroutes most of the strip.
  # In t20 it left setup at SS 25 ps and hold at FF 21 ps worse on the extracted wires
  # than a clean first call. The nets of every cell within a few um of a new or moved
  # cell lose their wires too, and the router runs once more. A second stop ends the
  # stage.
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {5 * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
  }
  set near [dict create]
  foreach inst $changed_insts {
    set box [$inst getBBox]
    set x [expr {[$box xMin] / $bin}]
    set y [expr {[$box yMin] / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$x + $dx}],[expr {$y + $dy}]"
        if {[dict exists $bins $key]} {
          foreach other [dict get $bins $key] {
            dict set near [$other getName] $other
          }
        }
      }
    }
  }
  set destroyed 0
  dict for {name inst} $near {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  puts $report "route: detailed routing stopped ($message); $destroyed more nets around [dict size $near] cells routed again"
  flush $report
  global_route -congestion_iterations 100
  detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter 20
}

# Pin sides from the macro columns in the database
# The logic strip between the side columns takes the north and south pins; the ring
# and scan pins sit in the band above the columns so that a hop runs straight across.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set strip_left $core_left
set strip_right $core_right
set band_bottom 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {$left - $core_left < 0.1} {
    set strip_left [expr {max($strip_left, $right + $::env(MACRO_KEEPOUT))}]
  } elseif {$core_right - $right < 0.1} {
    set strip_right [expr {min($strip_right, $left - $::env(MACRO_KEEPOUT))}]
  } else {
    continue
  }
  set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu + $::env(MACRO_KEEPOUT))}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
foreach side {SOUTH NORTH WEST EAST} edge {bottom top left right} {
  set names {}
  foreach name $unplaced {
    foreach pattern $::env(PINS_$side) {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set unplaced [lmap name $unplaced {expr {$name in $names ? [continue] : $name}}]
  if {![llength $names]} {
    error "pins: no port matches $::env(PINS_$side)"
  }
  if {$edge in {bottom top}} {
    set range "$strip_left-$strip_right"
  } else {
    set range "$band_bottom-$core_top"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$range
}
if {[llength $unplaced]} {
  error "pins: ports without a side: $unplaced"
}
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Top floorplan: partition row, logic strip, PLL keep-out, rows, taps and pins
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CHANNEL_LEF)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design groyne_cdr

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# grid steps
# Partition origins sit on a 0.432 um step in x, common to the sites and the M3 and M5
# tracks, and on a 2.16 um step in y, common to the rows and the M4 tracks, so that
# every partition pin lands on a top track.
set x_step 0.432
set y_step 2.16
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# partition outline
set channels [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "cdr_channel" ? [$inst getName] : [continue]}
}]]
if {[llength $channels] != 8} {
  error "floorplan: expected 8 cdr_channel partitions, found [llength $channels]"
}
set channel_master [[ord::get_db] findMaster cdr_channel]
set channel_width [expr {double([$channel_master getWidth]) / $dbu}]
set channel_height [expr {double([$channel_master getHeight]) / $dbu}]

# die
# West margin for the west pins' buffers, a south band for the sample pins' buffers,
# the partition row, and the logic strip above it. East of the last partition a
# channel and then the PLL keep-out's width. The 8.64 um channels give a partition
# pitch of 112.32 um, within 0.18 um of nine pitches of the top's M9 straps, so that
# every partition's middle falls between a VSS and a VDD strap.
set channel_gap 8.64
set keepout 55.0
set west_margin 10.8
set south_band 4.32
set strip_height 30.24
set pitch [snap_up [expr {$channel_width + $channel_gap}] $x_step]
set row_left [snap_up $west_margin $x_step]
set row_right [expr {$row_left + 7 * $pitch + $channel_width}]
set die_width [snap_up [expr {$row_right + $channel_gap + $keepout}] $x_step]
set die_height [snap_up [expr {$south_band + $channel_height + $strip_height}] $y_step]
set core_margin 1.08
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
# The keep-out grows to the next site and row edge, so no row ends inside it.
set keepout_left [expr {$core_margin + floor(($die_width - $keepout - $core_margin) / 0.054) * 0.054}]
set keepout_bottom [expr {$core_margin + floor(($die_height - $keepout - $core_margin) / 0.27) * 0.27}]

# The core steps around the PLL keep-out, so that no row, tap or rail enters it. Below
# the keep-out the rows end one row short of it: a rail on its edge would be trimmed by
# its obstruction and leave the last row's taps unpowered.
set notch_bottom [expr {$keepout_bottom - 0.27}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_margin $core_right $notch_bottom \
    $keepout_left $notch_bottom $keepout_left $core_top $core_margin $core_top]
source $::env(TRACKS_TCL)
puts [format "floorplan: die %.3f x %.3f um, partitions %.2f x %.2f um at a %.3f um pitch" \
  $die_width $die_height $channel_width $channel_height $pitch]

# partition row
# Channel order west to east, each partition right above its own sample pins.
set index 0
foreach name $channels {
  set x [expr {$row_left + $index * $pitch}]
  place_macro -macro_name $name -location [list $x $south_band] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# PLL keep-out
# Nothing is placed, routed or powered in the northeast corner: a placement blockage
# and an obstruction on every routing and cut layer.
set keepout_box [list $keepout_left $keepout_bottom $die_width $die_height]
set keepout_dbu [lmap value $keepout_box {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout_dbu
  }
}

# rows and taps
# Rows stop half a channel from each partition side, so the channels between
# partitions hold no cells, and two rows above and below, so the strip and the
# south band keep theirs. Row pieces under 10 um, beside the partitions' corners and
# in the west margin, are dropped: no M9 strap crosses them, and their rails would
# stay unpowered.
cut_rows -halo_width_x [expr {$channel_gap / 2.0 + 0.5}] -halo_width_y 0.54 -row_min_width 10.0
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# pins under and over each partition
# A sample pin sits right under the partition pin it feeds and a record pin right over
# the partition pin of its record bit, on the partition pin's own layer.
proc partition_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "floorplan: [$inst getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [$layer getName]]
}

set index 0
foreach name $channels {
  set inst [$block findInst $name]
  for {set bit 0} {$bit < 128} {incr bit} {
    lassign [partition_pin $inst smp_data\[$bit\]] x layer
    place_pin -pin_name smp_data\[[expr {128 * $index + $bit}]\] -layer $layer \
      -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  }
  lassign [partition_pin $inst smp_valid] x layer
  place_pin -pin_name smp_valid\[$index\] -layer $layer \
    -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  for {set bit 0} {$bit < 64} {incr bit} {
    lassign [partition_pin $inst tie_rec\[$bit\]] x layer
    place_pin -pin_name tie_data\[[expr {64 * $index + $bit}]\] -layer $layer \
      -location [list $x $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
  }
  incr index
}

# north pins
# tie_valid leaves from the middle of the row, where the eight valid bits meet; the
# PLL drives clk_core into the pin next to the keep-out.
set middle [expr {floor(($row_left + $row_right) / 2.0 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name tie_valid -layer M5 -location [list $middle $die_height] \
  -pin_size {0.024 0.192} -force_to_die_boundary
set clock_x [expr {floor(([lindex $keepout_box 0] - 2.0) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x $die_height] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# west pins
# Ring, clock, resets, BIST status, test controls and the scan chains all face the
# strip, where the partitions' scan pins and the top's own flops lie, at the positions
# of the pin order file.
source flow/pins/order.tcl
set pin_file flow/pins/groyne_cdr.pins
set order [read_pin_order $pin_file]
set strip_bottom [expr {$south_band + $channel_height}]
dict for {edge entry} $order {
  if {[dict get $entry pitch] eq ""} continue
  if {$edge ne "west"} {
    error "floorplan: $pin_file gives positions on the $edge edge; only the west pins take them"
  }
  set layer [dict get $entry layer]
  foreach pin [dict get $entry pins] {
    lassign $pin name position
    if {[$block findBTerm $name] eq "NULL"} continue
    if {$position < $strip_bottom || $position > $die_height - 2.0} {
      error [format "floorplan: %s puts %s at %.3f um, outside the strip" $pin_file $name $position]
    }
    place_pin -pin_name $name -layer $layer -location [list 0.042 $position] -pin_size {0.084 0.024} \
      -force_to_die_boundary
  }
}

# Every pin, computed or not, must stand in the file's order and on its layer.
check_pin_order $order $pin_file

write_db $::env(OUT_DIR)/floorplan.odb

# Floorplan of a hardened block
source flow/load.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# Macros and the outline keep to a 2.16 um grid, where the 0.27 um rows meet the
# 0.048 um M4 tracks, so that every macro pin lands on a track.
set row_step 2.16
set site_step 0.054

# areas
# Each flop will become its scan twin, whose extra area is counted here.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros [list [$inst getName] [$master getName] $inst]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {^DFFHQN(x\d+)} [$master getName] {SDFH\1} twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    set scan_area [expr {$scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set macros [lsort -index 0 $macros]
set core_area [expr {(($cell_area + $scan_area) * $::env(ROUTED_CELL_RATIO) + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
puts [format "floorplan: cells %.0f um2, scan %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $scan_area $macro_area $core_area]

# SRAM columns
# Each column entry takes the next instance of its master in name order, so the
# capture buffers, the edge buffer, the delay line and the histogram banks fall
# where the data flow wants them without naming instances.
foreach side {WEST EAST} {
  set column {}
  set height 0.0
  foreach name $::env(MACROS_$side) {
    set index [lsearch -index 1 $macros $name]
    if {$index < 0} {
      error "floorplan: no unplaced $name for the [string tolower $side] column"
    }
    set inst [lindex $macros $index 2]
    set macros [lreplace $macros $index $index]
    set height [expr {ceil(($height + $::env(MACRO_GAP)) / $row_step) * $row_step}]
    lappend column $inst
    set height [expr {$height + double([[$inst getMaster] getHeight]) / $dbu}]
  }
  set columns($side) $column
  set column_height($side) $height
}
if {[llength $macros]} {
  error "floorplan: macros left out of the columns: [lmap entry $macros {lindex $entry 0}]"
}

# outline
# The taller column plus the north pin band sets the height; the area sets the width.
set tallest [expr {max($column_height(WEST), $column_height(EAST))}]
set core_height [expr {ceil(($tallest + $::env(MACRO_KEEPOUT) + $::env(PIN_BAND)) / $row_step) * $row_step}]
set core_width [expr {ceil($core_area / $core_height / $row_step) * $row_step}]
set aspect [expr {max($core_height / $core_width, $core_width / $core_height)}]
if {$aspect > $::env(MAX_ASPECT)} {
  error [format "floorplan: %.1f x %.1f um is %.2f:1, over %s:1" $core_width $core_height $aspect $::env(MAX_ASPECT)]
}
set margin $::env(CORE_MARGIN)
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $margin $margin $core_right $core_top]
source $::env(TRACKS_TCL)
puts [format "floorplan: core %.2f x %.2f um, aspect %.2f" $core_width $core_height $aspect]

# macro placement
# Every master has its pins on its left edge: MY faces them east, R0 west.
foreach side {WEST EAST} orient {MY R0} {
  set y $margin
  foreach inst $columns($side) {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    if {$side eq "WEST"} {
      set x $margin
    } else {
      set x [expr {floor(($core_right - $width) / $site_step) * $site_step}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set y [expr {ceil(($y + $height + $::env(MACRO_GAP)) / $row_step) * $row_step}]
  }
}

# rows and taps
cut_rows -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# pins
source flow/pins.tcl

write_db $::env(OUT_DIR)/floorplan.odb

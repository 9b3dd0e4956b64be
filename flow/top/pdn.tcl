# Top power grid: rails on M1 and M2, straps on M5, M6, M8 and M9, partitions joined at their M6 pins
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The M9 straps of each net stand 50 um apart, at the bump pitch, and are the top's
# supply pins. Between the rails and M9 the grid is the partition's: M5 and M6 straps
# 5.4 um apart, M9 reaching M6 through V6 to V8. Signals keep M1 to M7. Stacks from the
# rails straight to M9 put a 1.6 um pad on M3 over every rail under a strap, and the
# detailed router left 78 shorts on M3 there, where no vertical track passed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the cut spacing above M6 (V6 45 nm, V7 46 nm, V8 57 nm):
# every stack to M9 takes the V8 pitch on all its cuts.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114}

# partition grid
# The partitions' supply pins are their M6 straps; the M9 straps above take them
# down through V6 to V8. M8 runs only over the partitions: over the rows, an M8
# strap of one net would stop the other net's stacks from the rails beneath it.
define_pdn_grid -name channel -voltage_domains CORE -macro -cells cdr_channel
add_pdn_stripe -grid channel -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid channel -layers {M6 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid channel -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# PLL keep-out
# No supply shape may enter the keep-out.
set keepout {}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M9"} {
    set keepout [$obstruction getBBox]
  }
}
if {$keepout eq ""} {
  error "pdn: no keep-out obstruction on M9"
}
set intruders 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
        incr intruders
      }
    }
  }
}
if {$intruders} {
  error "pdn: $intruders supply shapes inside the PLL keep-out"
}

# bump feed for sign-off
# Each net has a bump every 50 um along each of its full-height M9 straps, VSS at 25 um
# from the south edge and VDD 25 um further, so the two nets' bumps alternate. A bump
# feeds its strap over its 16 um pad, as points every 2 um along the strap's middle,
# and a pad must lie on the strap, which keeps every bump out of the keep-out.
set dbu [$block getDbUnitsPerMicron]
set pad 16.0

# pdngen adds M9 straps of its own in the channels between the partitions, off the bump
# pitch: only straps at the phase that most straps share carry bumps
proc strap_phase {box dbu} {
  return [format %.2f [expr {fmod(([$box xMin] + [$box xMax]) / 2.0 / $dbu, 25.0)}]]
}
set phases [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict incr phases [strap_phase $box $dbu]
    }
  }
}
set bump_phase [lindex [lsort -stride 2 -index 1 -integer -decreasing $phases] 0]
set first {VSS 25.0 VDD 50.0}
set sources [open $::env(OUT_DIR)/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  set bumps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDY] < 100 * $dbu} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {[strap_phase $box $dbu] ne $bump_phase} continue
      set bottom [expr {double([$box yMin]) / $dbu}]
      set top [expr {double([$box yMax]) / $dbu}]
      for {set y [dict get $first $net]} {$y + $pad / 2 <= $top} {set y [expr {$y + 50.0}]} {
        if {$y - $pad / 2 < $bottom} continue
        incr bumps
        for {set step 0} {$step <= $pad} {set step [expr {$step + 2.0}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y - $pad / 2 + $step}]]
        }
      }
    }
  }
  puts $sources "# $net: $bumps bumps"
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "pdn: $net fed by $bumps bumps"
}
close $sources

write_db $::env(OUT_DIR)/pdn.odb

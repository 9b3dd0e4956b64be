# Top power grid: rails on M1 and M2, straps on M7, M8 and M9, partitions joined at their M6 pins
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M8 and M9 carry the supply along and across the die; the M9 straps of each net
# stand 50 um apart, at the bump pitch, and are the top's supply pins. M7 straps take the
# current down to the rails and, over the partitions, to their M6 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
# Default via arrays break the cut spacing above M6 (V6 45 nm, V7 46 nm, V8 57 nm).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partition grid
# The partitions' supply pins are their M6 straps; the M7 straps above take them.
define_pdn_grid -name channel -voltage_domains CORE -macro -cells cdr_channel
add_pdn_connect -grid channel -layers {M6 M7} -cut_pitch {0.08 0.08}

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

write_db $::env(OUT_DIR)/pdn.odb

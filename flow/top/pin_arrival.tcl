# Data arrival at the partitions' input pins against the top's mean clock arrival
# The latest arrival is read at the slow corner and the earliest at the fast one,
# one corner a session, on sign-off's parasitics of the final top.
set corner $::env(CORNER)
set libs [dict get {slow SLOW_CELL_LIBS fast FAST_CELL_LIBS} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_liberty $::env(CHANNEL_LIB)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -max

set report [open $::env(REPORT) w]
puts $report "corner $corner"

# the top's mean register arrival, midway between early and late, as sign-off takes it
foreach clock {clk_core clk_ring} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock"] {
    if {[string match u_chan* [get_full_name $pin]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "pin arrival: no $clock registers"
  }
  set mean($clock) [expr {$sum / $count}]
  puts $report [format "mean %s %d registers %.1f" $clock $count $mean($clock)]
}

# partition clock pins
foreach clock {clk_core clk_ring} {
  foreach pin [get_pins u_chan*/$clock] {
    puts $report [format "clock_pin %s %.1f %.1f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# data pins by interface
# The sample pins are driven from ports whose input delay already counts from the
# mean, and the SDC was read before the clocks were propagated, so their arrival
# is taken as it stands. The other groups are launched by top registers.
set groups {
  samples {smp_data smp_valid} clk_core port
  broadcast {bc_phase bc_freq bc_dev bc_delay} clk_core register
  bist_command {bist_cmd} clk_core register
  core_reset {rst_core_sync_n} clk_core register
  ring_reset {rst_ring_sync_n} clk_ring register
  ring_hop {ring_in ring_in_frame} clk_ring register
}
set kind [expr {$corner eq "slow" ? "max" : "min"}]
foreach {name pattern clock launch} $groups {
  set worst ""
  set worst_pin ""
  foreach base $pattern {
    foreach pin [get_pins -quiet [list u_chan*/$base u_chan*/$base\[*\]]] {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${kind}_$edge]
        if {$arrival eq "" || abs($arrival) > 1e6} {
          continue
        }
        if {$worst eq "" || ($kind eq "max" && $arrival > $worst) || ($kind eq "min" && $arrival < $worst)} {
          set worst $arrival
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  if {$worst eq ""} {
    error "pin arrival: no timed pins in group $name"
  }
  set after [expr {$launch eq "port" ? $worst : $worst - $mean($clock)}]
  puts $report [format "%s %s %s %.1f %s" $kind $name $clock $after $worst_pin]
}
close $report

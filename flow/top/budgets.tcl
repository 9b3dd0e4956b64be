# Port budget figures of one level at one corner, for scripts/budget_check.py
# One corner a session: with several loaded, the partition views mix their delays.
set corner $::env(CORNER)
set kind [dict get {slow max fast min} $corner]
set libs [dict get {slow SLOW_CELL_LIBS fast FAST_CELL_LIBS} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {$::env(LEVEL) eq "top"} {
  read_liberty $::env(CHANNEL_LIB)
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# The SDCs count their budgets from the mean register arrival only once the tree is
# marked built, so we mark it before reading them. Without it the top's sample input
# delays count from the ideal edge. The SPEF is read again for the SDC's loads.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_worst_slack -max
report_worst_slack -min

set report [open $::env(REPORT) w]
puts $report "corner $corner"

# mean register arrival and the register each budget counts from
foreach clock {clk_core clk_ring} {
  puts $report [format "mean %s %.3f" $clock [mean_clock_arrival $clock]]
}
foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock label
  set pin [get_pins $label]
  puts $report [format "reference %s %s %.3f %.3f" $clock $label \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

if {$::env(LEVEL) eq "partition"} {
  # The clock ports' own arrival is the delay of the SDC's driving cell, a stage
  # that the top's clock pin arrival already holds.
  foreach clock {clk_core clk_ring} {
    foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction==input"] {
      puts $report [format "port %s %s %.3f %.3f" $clock [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }

  # worst slack through each port
  foreach port [get_ports *] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {$slack ne "" && abs($slack) < 1e6} {
        puts $report [format "slack %s %s %.3f" [get_full_name $port] $side $slack]
      }
    }
  }
  close $report
  exit
}

# partition clock pins, early and late
foreach clock {clk_core clk_ring} {
  foreach pin [get_pins u_chan*/$clock] {
    puts $report [format "clock %s %.3f %.3f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# Data pins: arrival at inputs, and arrival and slack at outputs, for each edge. An
# untimed edge reads as empty or as a huge figure and is left out.
foreach pin [get_pins u_chan*/*] {
  set direction [get_property $pin direction]
  if {$direction ni {input output} || [get_property $pin is_clock]} {
    continue
  }
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${kind}_$edge]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      continue
    }
    if {$direction eq "input"} {
      puts $report [format "input %s %s %.3f" [get_full_name $pin] $edge $arrival]
      continue
    }
    set slack [get_property $pin slack_${kind}_$edge]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    puts $report [format "output %s %s %.3f %.3f" [get_full_name $pin] $edge $arrival $slack]
  }
}
close $report

# Clock edits of the top's ECO, timed on the routed wires
# Sourced by flow/top/eco.tcl after the extracted parasitics are read. Each edit puts
# delay stages (BUFx2) ahead of a clock buffer's input, beside the buffer, so that the
# buffer still drives its own load. The stages are legalised and routed with the
# ECO's other changes.

set clock_eco_stage [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_eco_count 0
set clock_eco_ahead [dict create]

proc clock_eco_delay {inst} {
  set input [$inst findITerm A]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  set name eco_clock_delay[incr ::clock_eco_count]
  set stage [odb::dbInst_create $::block $::clock_eco_stage $name]
  # stages of one buffer strung out westward along its row
  dict incr ::clock_eco_ahead [$inst getName]
  $stage setLocation [expr {$x - round([dict get $::clock_eco_ahead [$inst getName]] * 1.08 * $::dbu)}] $y
  $stage setPlacementStatus PLACED
  $input disconnect
  [$stage findITerm A] connect $net
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$stage findITerm Y] connect $output
  $input connect $output
}

# Placement estimates for the new nets, the extraction for the rest.
proc clock_eco_timing {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
}

# Worst slack in ps over a set of pins; a pin that no timed path reaches gives none.
proc clock_eco_worst {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# clock arrivals kept
# Each {instance arrival} pair names a clock buffer whose input wire was cut in two and
# the late arrival at its output before the cut. Stages ahead of its input bring the
# output back to within 8 ps of that arrival at SS.
proc clock_keep_arrival {kept report} {
  for {set round 0} {$round <= 3} {incr round} {
    set more 0
    foreach pair $kept {
      lassign $pair inst before
      set now [get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise]
      puts $report [format "clock kept: %s round %d, %.1f ps at SS, %.1f ps before the cut" [$inst getName] $round $now $before]
      if {$round == 3 || $now >= $before - 8.0} continue
      # The first round stays short of the target: in the t21 trial eleven stages
      # gave 205 ps at SS, 18.6 ps a stage.
      set stages [expr {$round == 0 ? max(1, int(floor(($before - $now) / 19.0))) : 1}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        clock_eco_delay $inst
      }
      incr more
    }
    flush $report
    if {!$more} break
    clock_eco_timing
  }
}

# partition clock pins
# The samples run from the top's south pins straight into the partitions, and their
# input delay (400 ps, the specification's) counts from the top's reference register.
# On the routed trunk of t21 the partitions' clock pins arrived up to 125 ps apart at
# SS, the east half earliest, and the samples missed setup into them by up to 68 ps,
# where the estimates of the tree stage had the pins 66 ps apart. Each partition's
# clock pin gets stages until its inputs reach ECO_PARTITION_CLOCK_SETUP ps of setup
# slack, while hold into its sample pins keeps ECO_SAMPLE_HOLD_MARGIN at FF (the
# samples' own repair margin, flow/top/hold.tcl) and setup out of
# it keeps the same target at SS: a later partition clock takes from both. The hold
# repair pads the other inputs in the strip; the samples' only room is the 4.32 um band
# under the row, and their window (setup at SS plus hold at FF) was 10 to 30 ps in
# t21, so some copies cannot reach both. The first round adds what the stage
# estimates (16 ps at SS, 10 ps at FF) allow within both targets, each later round one
# stage where that raises the lesser margin.
proc partition_clock_pins {report} {
  set target $::env(ECO_PARTITION_CLOCK_SETUP)
  set hold_target $::env(ECO_SAMPLE_HOLD_MARGIN)
  set step_slow 16.0
  set step_fast 10.0
  set added [dict create]
  for {set round 0} {$round <= 4} {incr round} {
    set more 0
    foreach inst [get_cells u_chan*] {
      set name [get_full_name $inst]
      set inputs {}
      set samples {}
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set pin_name [get_full_name $pin]
        if {![regexp {/clk_(core|ring)$} $pin_name]} {
          lappend inputs $pin
        }
        if {[regexp {/smp_} $pin_name]} {
          lappend samples $pin
        }
      }
      set outputs [get_pins -of_objects $inst -filter "direction == output"]
      set setup_in [clock_eco_worst $inputs slack_max]
      set hold_in [clock_eco_worst $samples slack_min]
      set setup_out [clock_eco_worst $outputs slack_max]
      if {![dict exists $added $name]} {
        dict set added $name 0
      }
      puts $report [format "partition clock: %s round %d, %d stages, inputs setup %.1f ps hold %.1f ps, outputs setup %.1f ps" \
        $name $round [dict get $added $name] $setup_in $hold_in $setup_out]
      if {$setup_in >= $target || $round == 4} continue
      if {$round == 0} {
        set stages [expr {min(int(floor(($target - $setup_in) / $step_slow)),
          int(floor(($hold_in - $hold_target) / $step_fast)))}]
      } else {
        # One more stage where it raises the lesser of the two margins, hold counted
        # in SS delay: hold that the repair pads at FF costs about 1.6 times as much
        # setup at SS on the same path.
        set now [expr {min($setup_in - $target, 1.6 * ($hold_in - $hold_target))}]
        set next [expr {min($setup_in + $step_slow - $target, 1.6 * ($hold_in - $step_fast - $hold_target))}]
        set stages [expr {$next > $now ? 1 : 0}]
      }
      set stages [expr {min($stages, int(floor(($setup_out - $target) / $step_slow)))}]
      if {$stages <= 0} continue
      set driver [$::block findInst clk_core_$name]
      if {$driver eq "NULL"} {
        error "eco: no clock buffer clk_core_$name for $name/clk_core"
      }
      for {set stage 0} {$stage < $stages} {incr stage} {
        clock_eco_delay $driver
      }
      dict incr added $name $stages
      incr more
    }
    flush $report
    if {!$more} break
    clock_eco_timing
  }
}

# port registers
# Sign-off holds the registers on port paths within 5% of the period of the mean
# register arrival at each corner (44.4 ps). The records' registers have a leaf over
# each partition (clk_core_portN), and in t21 one leaf's 64 registers stood 49.1 ps
# before the mean at SS. A leaf whose earliest register is more than
# ECO_PORT_SKEW_BAR ps before the mean at SS gets stages while its latest register
# stays as far after it.
proc port_leaf_of {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clk_core_port\d+$} [$driver getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc port_leaves {report} {
  set bar $::env(ECO_PORT_SKEW_BAR)
  set step_slow 16.0
  for {set round 0} {$round <= 3} {incr round} {
    lassign [::clock_arrival::measure clk_core] name pins means
    if {![dict exists $means slow]} {
      error "eco: no clk_core register arrivals at the slow corner"
    }
    set mean [expr {[dict get $means slow] * 1e12}]
    set leaves [dict create]
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
      if {![regexp {^tie_(data\[\d+\]|valid)_reg$} $inst_name]} continue
      set leaf [port_leaf_of $iterm]
      if {$leaf eq ""} {
        error "eco: no clk_core_port leaf above $inst_name"
      }
      dict lappend leaves [$leaf getName] [expr {[dict get $corners slow] * 1e12}]
    }
    if {![dict size $leaves]} {
      error "eco: no port registers found under the clk_core_port leaves"
    }
    set more 0
    foreach leaf [lsort [dict keys $leaves]] {
      set times [dict get $leaves $leaf]
      set early [expr {$mean - [tcl::mathfunc::min {*}$times]}]
      set late [expr {[tcl::mathfunc::max {*}$times] - $mean}]
      puts $report [format "port leaf: %s round %d, %d registers, %.1f ps before and %.1f ps after the mean %.1f ps at SS" \
        $leaf $round [llength $times] $early $late $mean]
      if {$round == 3 || $early <= $bar} continue
      set stages [expr {min(int(ceil(($early - $bar) / $step_slow)), int(floor(($bar - $late) / $step_slow)))}]
      if {$stages <= 0} continue
      for {set stage 0} {$stage < $stages} {incr stage} {
        clock_eco_delay [$::block findInst $leaf]
      }
      incr more
    }
    flush $report
    if {!$more} break
    clock_eco_timing
  }
}

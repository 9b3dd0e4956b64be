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

# Placement estimates for the new and changed nets, the extraction for the rest
# (flow/top/extraction.tcl, with eco.tcl's snapshot of the extracted layout).
proc clock_eco_timing {} {
  read_extraction $::env(SPEF) $::extracted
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
# slack at SS, while setup out of it keeps the same target: a later partition clock
# takes from both. A stage (16 ps at SS, 10 ps at FF) also takes hold from every
# input, which the hold repair then pads back, at about 1.6 times the FF delay in
# setup at SS on the same path. So each input pin is judged on its own: its setup
# after k stages, less 1.6 times the hold that it would then lack against its repair
# margin (ECO_SAMPLE_HOLD_MARGIN on the samples, flow/top/hold.tcl, and
# ECO_HOLD_MARGIN on the other inputs). The worst pin of that sum is the partition's
# margin. The pins with the least setup and the least hold are mostly not the same
# ones (in t23 u_chan1's samples read +6.2 ps of setup and -4.6 ps of hold as two
# worst figures, and the version that compared those two gave it no stage, after
# which its routed samples missed setup by up to 8.2 ps with 41 ps of hold).
# The first round takes the fewest stages that reach the target, or else the count
# with the best margin; each later round adds one stage where that raises the margin.
proc partition_clock_margin {pins stages} {
  set worst 1e9
  foreach entry $pins {
    lassign $entry setup hold hold_target
    set late [expr {$setup + $stages * 16.0 - $::env(ECO_PARTITION_CLOCK_SETUP)}]
    if {$hold ne ""} {
      set lack [expr {$hold_target - ($hold - $stages * 10.0)}]
      if {$lack > 0} {
        set late [expr {$late - 1.6 * $lack}]
      }
    }
    set worst [expr {min($worst, $late)}]
  }
  return $worst
}

proc partition_clock_pins {report} {
  set target $::env(ECO_PARTITION_CLOCK_SETUP)
  set step_slow 16.0
  set added [dict create]
  for {set round 0} {$round <= 4} {incr round} {
    set more 0
    foreach inst [get_cells u_chan*] {
      set name [get_full_name $inst]
      # {setup hold hold_target} of each timed input pin, ps
      set pins {}
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set pin_name [get_full_name $pin]
        if {[regexp {/clk_(core|ring)$} $pin_name]} continue
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup] || abs($setup) >= 1e6} continue
        set hold [get_property $pin slack_min]
        if {![string is double -strict $hold] || abs($hold) >= 1e6} {
          set hold ""
        }
        set hold_target [expr {[regexp {/smp_} $pin_name] ? $::env(ECO_SAMPLE_HOLD_MARGIN) : $::env(ECO_HOLD_MARGIN)}]
        lappend pins [list $setup $hold $hold_target]
      }
      if {![llength $pins]} {
        error "eco: no timed input pin on $name"
      }
      set setup_out [clock_eco_worst [get_pins -of_objects $inst -filter "direction == output"] slack_max]
      if {![dict exists $added $name]} {
        dict set added $name 0
      }
      set now [partition_clock_margin $pins 0]
      puts $report [format "partition clock: %s round %d, %d stages, input margin %.1f ps (setup %.1f ps, hold %.1f ps), outputs setup %.1f ps" \
        $name $round [dict get $added $name] $now \
        [tcl::mathfunc::min {*}[lmap entry $pins {lindex $entry 0}]] \
        [tcl::mathfunc::min {*}[lmap entry $pins {expr {[lindex $entry 1] eq "" ? 1e9 : [lindex $entry 1]}}]] $setup_out]
      if {$now >= 0 || $round == 4} continue
      set most [expr {int(floor(($setup_out - $target) / $step_slow))}]
      set stages 0
      if {$round == 0} {
        set best $now
        for {set count 1} {$count <= $most} {incr count} {
          set margin [partition_clock_margin $pins $count]
          if {$margin > $best} {
            set best $margin
            set stages $count
          }
          if {$margin >= 0} break
        }
      } elseif {$most >= 1 && [partition_clock_margin $pins 1] > $now} {
        set stages 1
      }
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

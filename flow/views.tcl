# Timing view of a block at one corner
# One corner a session: with several loaded, every view takes the slow corner's
# clock-to-output.
set libs [dict get {slow SLOW_CELL_LIBS fast FAST_CELL_LIBS typical TYPICAL_CELL_LIBS} $::env(CORNER)]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)

# parasitics
# Interim views of an unrouted block time its wires, and the clock pins' latency
# through its tree, on placement estimates.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(RC_TCL)
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "views: $::env(INPUT_DB) is not placed"
  }
  estimate_parasitics -placement
}
puts "views: $::env(CORNER) corner from $::env(INPUT_DB)"

# input limits
# A data input's arcs hold for transitions up to the one they were timed with, the
# constraints' -max figure. Inputs that no arc starts from keep the cells' own limit.
set block [ord::get_db_block]
set slew_limits [dict create]
foreach port [all_inputs -no_clocks] {
  set slew [get_property $port slew_max]
  if {$slew <= 0} {
    error "views: [get_full_name $port] has no input transition in $::env(SDC)"
  }
  dict set slew_limits [get_full_name $port] $slew
}

# output limits
# With no load on the port, the driver's capacitance slack is what its max_capacitance
# leaves over the block's own wire and pins: the most the top may add. The timer skips
# tied outputs, which take their driver cell's limit less their net's load instead.
set scene [sta::cmd_scene]
set drivers [dict create]
set loads [dict create]
set cell_limits [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set net [get_nets [[[$block findBTerm $name] getNet] getName]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "views: $name has [llength $driver] drivers in the block"
  }
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  dict set drivers $name $cell
  dict set loads $name [expr {[$net capacitance $scene max] * 1e15}]
  sta::redirect_string_begin
  report_check_types -max_capacitance -net $net -digits 3
  set text [sta::redirect_string_end]
  if {[regexp -line {^\S+\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ } $text -> limit load]} {
    dict set cell_limits $cell $limit
    dict set loads $name $load
  }
}
set load_limits [dict create]
dict for {name cell} $drivers {
  if {![dict exists $cell_limits $cell]} {
    error "views: no capacitance limit found for $cell, the driver of $name"
  }
  set slack [expr {[dict get $cell_limits $cell] - [dict get $loads $name]}]
  if {$slack <= 0} {
    error "views: the driver of $name is over its limit inside the block"
  }
  dict set load_limits $name $slack
}

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(LIB)

# constrained inputs
# The written arcs name each data input's clocks.
set handle [open $::env(LIB)]
set lines [split [read $handle] "\n"]
close $handle
set related [dict create]
set pin ""
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)"} $line -> clock
  if {[regexp {timing_type : (setup|hold)_} $line] && $pin ne ""} {
    dict lappend related $pin $clock
  }
}

# derates
# write_timing_model leaves the derates out of its setup and hold arcs. With no
# uncertainty an arc is the period less the setup slack from a zero input delay, or
# the negative of the hold slack, so each arc takes the slack that the derates cost
# its pin. Other clocks' registers are false paths while a clock's inputs are timed.
proc input_slacks {related clock other} {
  set ports [get_ports [dict keys [dict filter $related script {pin clocks} {expr {$clock in $clocks}}]]]
  set_input_delay 0 -clock $clock $ports
  set_false_path -from [get_clocks $clock] -to [get_clocks $other]
  set slacks [dict create]
  foreach port $ports {
    foreach key {max_rise max_fall min_rise min_fall} {
      set slack [get_property $port slack_$key]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "views: [get_full_name $port] has no $key slack to $clock"
      }
      dict set slacks [get_full_name $port] $key $slack
    }
  }
  unset_input_delay -clock $clock $ports
  unset_path_exceptions -from [get_clocks $clock] -to [get_clocks $other]
  return $slacks
}
set derated [dict create]
set plain [dict create]
foreach clock {clk_core clk_ring} other {clk_ring clk_core} {
  dict set derated $clock [input_slacks $related $clock $other]
}
unset_timing_derate
foreach clock {clk_core clk_ring} other {clk_ring clk_core} {
  dict set plain $clock [input_slacks $related $clock $other]
}

# limits in the view
# write_timing_model writes no max_transition or max_capacitance on the block's pins,
# so they go in after each pin's direction.
set text {}
set pin ""
set type ""
set inputs 0
set outputs 0
set arcs 0
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)"} $line -> clock
  regexp {timing_type : (\w+)} $line -> type
  regexp {^\s*(rise|fall)_constraint} $line -> edge
  if {[regexp {^\s*(bus|cell)\(} $line]} {
    set pin ""
  } elseif {[regexp {^(\s*)values\("([-\d.]+)"\)} $line -> indent value] && $type in {setup_rising hold_rising}} {
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    set loss [expr {[dict get $plain $clock $pin ${side}_$edge] - [dict get $derated $clock $pin ${side}_$edge]}]
    set line [format {%svalues("%.5f");} $indent [expr {$value + $loss}]]
    incr arcs
  }
  lappend text $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $related $pin]} {
    lappend text [format "%smax_transition : %.1f;" $indent [dict get $slew_limits $pin]]
    incr inputs
  } elseif {[regexp {^(\s*)direction : output;} $line -> indent] && [dict exists $load_limits $pin]} {
    lappend text [format "%smax_capacitance : %.2f;" $indent [dict get $load_limits $pin]]
    incr outputs
  }
}
if {!$inputs || !$arcs || $outputs != [dict size $load_limits]} {
  error "views: $arcs derated arcs, limits on $inputs inputs and $outputs of [dict size $load_limits] outputs in $::env(LIB)"
}
set handle [open $::env(LIB) w]
puts -nonewline $handle [join $text "\n"]
close $handle
puts "views: $arcs derated arcs, max_transition on $inputs data inputs, max_capacitance on $outputs outputs"

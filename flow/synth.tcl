# Flat synthesis at the slow corner
yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  lappend liberty -liberty $lib
}

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}[concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]

# sources
# A TAPS override rewrites a copy of the package, since TAPS is a package constant.
set sources {}
foreach file $::env(RTL_FILES) {
  if {[info exists ::env(TAPS)] && $::env(TAPS) ne "" && [file tail $file] eq "cdr_pkg.sv"} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regsub {(localparam int TAPS = )\d+;} $text "\\1$::env(TAPS);" text]} {
      error "synth: no TAPS constant in $file"
    }
    set file $out/cdr_pkg.sv
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
  }
  lappend sources $file
}
set blackboxes {}
foreach module $::env(BLACKBOXES) {
  lappend blackboxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --top $design -I $::env(RTL_INCLUDE) {*}$blackboxes {*}$sources
# Registers get no power-up value in silicon: drop the ones the front end leaves.
setattr -unset init
hierarchy -check -top $design
yosys proc

# register copies
# With the partitions as black boxes, the reset tree ends in one register copy per
# partition, each placed beside its partition. Equal copies would be merged into one
# register that drives all eight partitions across the die, so they are split into bits
# and kept. F has two copies too, one for the loop filter's own arithmetic and one for
# the detector, the broadcast and fetches. The broadcast's first stage has one copy for
# each half of the partition row.
if {$::env(BLACKBOXES) ne ""} {
  set kept 0
  foreach wire {
    rst_core_sync_n rst_ring_sync_n rst_n rst_ring_top_n
    *loop_freq *freq_state
    *bcast_phase_q *bcast_freq_q *bcast_dev_q *bcast_delay_q *bcast_restart_q
  } {
    techmap w:$wire %ci1 t:\$*dff* %i
    setattr -set keep 1 w:$wire %ci1 t:\$_*DFF* %i
    incr kept [llength [tee -q -s result.string select -list w:$wire %ci1 t:\$_*DFF* %i]]
  }
  log "register copies kept: $kept cells"
}

# coarse synthesis, flat
synth -top $design -flatten -booth -noabc -extra-map $::env(PLATFORM_DIR)/../common/lcu_kogge_stone.v
opt -purge

# register names
# Name each flop after the bit it drives, so that constraints and scan can find it.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops, then logic for speed; no adder map, so ABC builds the carry chains
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $::env(MIN_BUFFER) 0]"
puts $handle "set_load 3.898"
close $handle
# The loop's logic first, where the top names its registers: their fan-in back to the
# nearest registers, mapped after two rounds of SOP balancing. The default script
# relaxes every path up to its critical delay: the phase detector's three stages and
# the loop filter came out within 15 ps of one another at synthesis, and the phase
# detector's sum lost about 110 ps to the layout (run t35). Balanced, the loop's worst
# path at SS with ideal clocks went from +72.0 to +167.6 ps and the sum's from +84.4
# to +173.1 ps, with 322 fewer cells in all.
if {[info exists ::env(LOOP_REGISTERS)]} {
  set patterns [lmap pattern $::env(LOOP_REGISTERS) {string cat c: $pattern}]
  set union [lrange $patterns 0 0]
  foreach pattern [lrange $patterns 1 end] {
    lappend union $pattern %u
  }
  select -set loop_registers {*}$union t:DFFHQN* %i
  select -set loop_logic @loop_registers %ci:+DFFHQNx1_ASAP7_75t_L\[D\] %ci*:-DFFHQNx1_ASAP7_75t_L t:DFFHQN* %d
  set balance {
    strash
    &get -n
    &fraig -x
    &put
    scorr
    dc2
    strash
    &get -n
    &st
    &if -g -K 6
    &synch2
    &if -g -K 6
    &synch2
    &dch -f
    &nf {D}
    &put
    buffer
    upsize {D}
    dnsize {D}
    stime -p
  }
  set script +[join [lmap command [split [string trim $balance] \n] {string map {" " ,} [string trim $command]}] ";"]
  abc -script $script {*}$liberty {*}$dont_use -constr $constraints -D $::env(LOOP_DELAY_TARGET) @loop_logic t:\$_* %i
  log "loop logic: [llength [tee -q -s result.string select -list @loop_registers]] registers"
}

# The rest, against a delay target of its own in the top. The stock speed script sets
# none, and the top's loop paths came out 95 ps slower after a change of a few
# registers elsewhere; the default script's delay mode with 240 ps kept for wires and
# the clock tree put them back at +72 ps in synthesis.
if {[info exists ::env(ABC_DELAY_TARGET)]} {
  abc {*}$liberty {*}$dont_use -constr $constraints -D $::env(ABC_DELAY_TARGET)
} else {
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)
}

# clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(MIN_BUFFER)
check -assert -mapped

# reports
tee -o $out/stat.txt stat {*}$liberty
# Macro and partition counts show only where the level has them.
set counts {}
foreach {name pattern} {
  cells t:*_ASAP7_75t_*
  flops t:DFF*
  macros t:fake*
  lvt t:*_ASAP7_75t_L
  rvt t:*_ASAP7_75t_R
  slvt t:*_ASAP7_75t_SL
  partitions t:cdr_channel
} {
  set count [llength [tee -q -s result.string select -list $pattern]]
  if {$count > 0 || $name ni {macros partitions}} {
    lappend counts "$name $count"
  }
}
set handle [open $out/cells.txt w]
puts $handle [join $counts \n]
close $handle
log [join $counts ", "]

write_verilog -noattr -noexpr -nohex -nodec $out/netlist.v

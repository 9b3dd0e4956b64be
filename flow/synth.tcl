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
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(MIN_BUFFER)
check -assert -mapped

# reports
tee -o $out/stat.txt stat {*}$liberty
set cells [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set slvt [llength [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
set lvt [llength [tee -q -s result.string select -list t:*_ASAP7_75t_L]]
set rvt [llength [tee -q -s result.string select -list t:*_ASAP7_75t_R]]
set flops [llength [tee -q -s result.string select -list t:DFF*]]
set macros [llength [tee -q -s result.string select -list t:fake*]]
set handle [open $out/cells.txt w]
puts $handle "cells $cells"
puts $handle "flops $flops"
puts $handle "macros $macros"
puts $handle "lvt $lvt"
puts $handle "rvt $rvt"
puts $handle "slvt $slvt"
close $handle
log "cells $cells flops $flops macros $macros lvt $lvt rvt $rvt slvt $slvt"

write_verilog -noattr -noexpr -nohex -nodec $out/netlist.v

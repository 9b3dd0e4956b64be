# Channel partition timing view at one corner, for the top until the partition's own
# Each corner is written in a session of its own: with several corners loaded,
# every view takes the slow corner's clock-to-output.
set corner $::env(CORNER)
set libs [dict get {slow SLOW_CELL_LIBS fast FAST_CELL_LIBS typical TYPICAL_CELL_LIBS} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHANNEL_DB)
read_sdc $::env(SDC)

# wire load from placement
# The clock pins' latency comes from the partition's tree, timed on these estimates.
source $::env(RC_TCL)
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {!$placed} {
  error "timing view: $::env(CHANNEL_DB) is not placed"
}
estimate_parasitics -placement
puts "timing view: $corner corner from $::env(CHANNEL_DB)"

write_timing_model -library_name cdr_channel_$corner -cell_name cdr_channel $::env(LIB)

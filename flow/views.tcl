# Timing view of a routed block at one corner
# One corner a session: with several loaded, every view takes the slow corner's
# clock-to-output.
set libs [dict get {slow SLOW_CELL_LIBS fast FAST_CELL_LIBS typical TYPICAL_CELL_LIBS} $::env(CORNER)]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(LIB)

# Timing libraries for both corners; the SRAMs' single typical view serves each
set_thread_count $::env(NUM_THREADS)
define_corners slow fast
foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

# Timing libraries for both corners, the partitions by their views
define_corners slow fast
foreach corner {slow fast} {
  set view [lsearch -inline $::env(CHANNEL_LIBS) *_$corner.lib]
  if {$view eq ""} {
    error "load: no $corner view among $::env(CHANNEL_LIBS)"
  }
  foreach lib [concat $::env([string toupper $corner]_CELL_LIBS) $view] {
    read_liberty -corner $corner $lib
  }
}

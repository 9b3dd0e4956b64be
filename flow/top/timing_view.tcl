# Interim view of the channel partition at one corner, from its newest database
# The partition's own views script writes it, with wire estimated from placement.
set ::env(DESIGN) cdr_channel
set ::env(INPUT_DB) $::env(CHANNEL_DB)
source flow/views.tcl

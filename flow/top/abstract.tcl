# Channel partition abstract: outline, signal pins, M6 supply pins, obstructions M1 to M6
read_db $::env(CHANNEL_DB)
set block [ord::get_db_block]

# The M6 straps are the partition's supply pins, so a database without them is no abstract.
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || [llength [[$block findBTerm $net] getBPins]] == 0} {
    error "abstract: $::env(CHANNEL_DB) has no $net pins; read it after its power grid"
  }
}

write_abstract_lef -bloat_occupied_layers $::env(LEF)

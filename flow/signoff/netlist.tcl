# Netlist of a level's database, without its physical-only cells
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# CTS names some clock buffers after the net they sit on, which Verilog rejects as a second declaration.
# Such instances are renamed in memory only; the database is not written back.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  set suffix 0
  while {[$block findInst "${name}_cell$suffix"] ne "NULL" || [$block findNet "${name}_cell$suffix"] ne "NULL"} {
    incr suffix
  }
  $inst rename "${name}_cell$suffix"
}

write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST)

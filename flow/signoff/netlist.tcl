# Netlist of a level's database, without its physical-only cells
read_db $::env(INPUT_DB)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST)

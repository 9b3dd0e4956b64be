# Netlist and estimated parasitics of a placed level, for flat timing
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
source $::env(RC_TCL)
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST)

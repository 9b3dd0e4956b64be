# cdr_channel timing views (ps)
# Clocks only: no driving cell, which would add its delay to every arc, no loads,
# and no derates or uncertainty, which the top applies to these arcs itself.
create_clock -name clk_core -period 888.89 [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]

# cdr_channel, registered outputs' hold for the routing stage's repair (ps)
# Read over the functional constraints for the hold repair alone. The routed estimate
# read these outputs' hold up to 17 ps better than the final extraction (trial p9:
# bist_err[3] -6.6 ps at FF in sign-off after a 10 ps repair margin), so the repair
# aims 20 ps past the minimums of the functional constraints.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# edge stream, records and BIST errors
set_output_delay {*}$core -min -95 [get_ports {edge_out[*]}]
set_output_delay {*}$core -min -105 [get_ports {tie_rec[*]}]
set_output_delay {*}$core -min -100 [get_ports {bist_err[*]}]

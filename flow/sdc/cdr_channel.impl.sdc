# cdr_channel, constraints of the implementation stages (ps, fF)
# The functional constraints, with four budgets at the tighter figures that the
# partition was closed against in run p11. The top's clock delays ahead of the
# partitions' clock pins later took part of the room that the partition left on its
# outputs, and sign-off holds the partition to the looser budgets that this left
# (Port budgets, section Budget table); the ring reset's maximum followed what trial
# t29 delivered at u_chan7 (205.4 ps). The layout was built against these: a run with
# the looser figures placed differently from the start and missed setup by 6.8 ps
# (trial p12). The core reset's minimum is sign-off's own 20 ps, because a larger
# minimum is looser for hold: with 40 ps here, p20 missed hold by 0.4 ps at SS from
# rst_core_sync_n to dl_ren_reg at sign-off.
source flow/sdc/cdr_channel.func.sdc

set_output_delay {*}$core -max 270 [get_ports {edge_out[*]}]
set_output_delay {*}$core -max 100 [get_ports {tie_rec[*]}]
set_output_delay {*}$core -max 445 [get_ports {bist_err[*]}]
set_input_delay {*}$ring -max 200 [get_ports rst_ring_sync_n]

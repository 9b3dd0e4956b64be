include = "signoff/cdr_channel.limits.toml"
design = "designs/cdr_channel.json"
patience = 4

[vars]
# A scratch layout is judged with -D build=FOLDER.
build = "build"

[files]
synth = "$build/cdr_channel/synth/netlist.v"
odb = "$build/cdr_channel/final/final.odb"
gds = "$build/cdr_channel/final/final.gds"

# The platform's deck skips most line-end spacing rules, so this deck checks them.
[decks]
own = ["signoff/decks/short_edges.drc"]

[[mode]]
name = "func"
sdc = ["flow/sdc/cdr_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cdr_channel.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/cdr_channel.bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# clock ports: the driver the top gives them
[[timing.port]]
name = "clk_*"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"

# core-domain inputs: the routed top's delivery at the pins plus 20 ps (Port budgets,
# section Budget table)
[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [-0.03, 0.52]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "bc_*"
modes = ["func", "bist"]
input_ns = [0.03, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "bist_cmd*"
modes = ["func", "bist"]
input_ns = [0.0, 0.58]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_core_sync_n"
modes = ["func", "bist"]
input_ns = [0.02, 0.275]
driver = "BUFx2_ASAP7_75t_R"

# ring-domain inputs: the top's delivery plus 50 ps
[[timing.port]]
name = "rst_ring_sync_n"
modes = ["func", "bist"]
input_ns = [0.035, 0.26]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_in*"
modes = ["func", "bist"]
input_ns = [0.04, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out*"
modes = ["func", "bist"]
output_ns = [0.0, 2.45]
load_ff = 5

# outputs to the top's registers above the north edge: what the top needs plus 10 ps
# for hold, and for setup 20 ps (tie_rec_valid 13 ps), or about 50 ps over the need
# with the top's clock delays ahead of the partitions' pins (edge_out, tie_rec, bist_err;
# Port budgets, section Budget table)
[[timing.port]]
name = "edge_out*"
modes = ["func", "bist"]
output_ns = [-0.075, 0.38]
load_ff = 5

[[timing.port]]
name = "tie_rec_valid"
modes = ["func", "bist"]
output_ns = [-0.045, 0.69]
load_ff = 5

[[timing.port]]
name = "tie_rec*"
modes = ["func", "bist"]
output_ns = [-0.085, 0.18]
load_ff = 5

[[timing.port]]
name = "bist_err*"
modes = ["func", "bist"]
output_ns = [-0.08, 0.48]
load_ff = 5

# scan outputs outside shift: ring-domain flops running to the top's west pins
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 2.35]
load_ff = 5

# scan shift: the tester's 4 ns plus up to 1 ns across the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sign-off of the inserted test logic
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; scan_out is tied to 0 in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lock-up latches where a scan chain passes from clk_core to clk_ring flops"

[[allow]]
what = "constant_output"
names = ["edge_out[0]", "edge_out[1]", "edge_out[16]", "edge_out[17]", "edge_out[32]", "edge_out[33]", "edge_out[48]", "edge_out[49]"]
reason = "the two low bits of every slot of the edge word are spare and zero by definition"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["cfg_valid_reg", "u_regs.u_config.ack_q_reg", "u_regs.u_config.req_q_reg", "u_regs.u_fetch.ack_q_reg", "u_regs.u_fetch.active_q_reg", "u_regs.u_fetch.req_q_reg"]
reason = "four-phase request and acknowledge of the configuration and fetch transfers, and the core's configured flag, each through a two-flop cdc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_sync_n"]
to = ["u_regs.u_config.u_core_state.meta[*]_reg"]
reason = "the core reset's state is synchronized into clk_ring for refusals and the resend"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config.launch_config_q[*]_reg", "u_regs.u_config.launch_command_q[*]_reg", "u_regs.u_fetch.launch_addr_q[*]_reg", "u_regs.u_fetch.launch_wdata_q[*]_reg", "u_regs.u_fetch.launch_write_q_reg", "u_regs.u_fetch.result_rdata_q[*]_reg", "u_regs.u_fetch.result_refused_q_reg"]
reason = "bundle registers held stable while the four-phase request is up; the receiving side samples them only after its synchronized request or acknowledge"

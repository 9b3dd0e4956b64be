include = ["signoff/groyne_cdr.limits.toml", "signoff/groyne_cdr.power.toml"]
design = "design.json"
patience = 4

[vars]
# A scratch layout is judged with -D build=FOLDER.
build = "build"

[files]
synth = "$build/groyne_cdr/synth/netlist.v"
odb = "$build/groyne_cdr/final/final.odb"
gds = "$build/groyne_cdr/final/final.gds"

# The platform's deck skips most line-end spacing rules, so this deck checks them.
[decks]
own = ["signoff/decks/short_edges.drc"]

[[mode]]
name = "func"
sdc = ["flow/sdc/groyne_cdr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/groyne_cdr.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/groyne_cdr.bist.sdc"]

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

[[macro]]
name = "cdr_channel"
lef = "$build/cdr_channel/views/cdr_channel.lef"
gds = "$build/cdr_channel/final/final.gds"
lib = { slow = "$build/cdr_channel/views/cdr_channel_slow.lib", fast = "$build/cdr_channel/views/cdr_channel_fast.lib", typical = "$build/cdr_channel/views/cdr_channel_typical.lib" }

# clocks and resets: drivers of the neighbouring blocks
[[timing.port]]
name = "clk_*"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"

# scan outputs outside shift: the last flop of each chain is on clk_ring, so the
# ring's west-edge budget
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 1.6]
load_ff = 5

# scan at the top
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own two chains are stitched after placement; scan_out[32] and scan_out[33] are tied to 0 in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lock-up latches where a top chain passes from clk_core to clk_ring flops"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["bist_done_core_reg", "bist_fail_core_reg"]
reason = "BIST status, each bit through a two-flop cdc_sync. Both change in the same core cycle and their synchronizers resolve at most one ring cycle apart, so the ring side shows done only after three cycles of it, takes fail from the middle one and holds it until done falls; bist_fail_core holds from the end of a run to the next start"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_valid_reg", "u_regs.u_config.ack_q_reg", "u_regs.u_config.req_q_reg", "u_regs.u_fetch.ack_q_reg", "u_regs.u_fetch.active_q_reg", "u_regs.u_fetch.req_q_reg"]
reason = "the configured flag and the four-phase requests and acknowledges of the top register node, each through a two-flop cdc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.u_sync.meta_reg"]
reason = "the ring reset input enters through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_sync.meta_reg"]
reason = "the core reset input enters through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n_reg"]
reason = "the top's core reset copy is synchronized into clk_ring for refusals and the resend, as in each partition"

[[crossing]]
scheme = "other"
from = ["rst_core_sync_n[*]_reg"]
to = ["u_chan*.rst_core_sync_n"]
reason = "each partition synchronizes its core reset copy into clk_ring itself, through a two-flop synchronizer that the partition's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config.launch_config_q[*]_reg", "u_regs.u_config.launch_command_q[*]_reg", "u_regs.u_fetch.launch_addr_q[*]_reg", "u_regs.u_fetch.launch_write_q_reg", "u_regs.u_fetch.result_rdata_q[*]_reg", "u_regs.u_fetch.result_refused_q_reg"]
reason = "bundle registers held stable while the four-phase request is up; the receiving side samples them only after its synchronized request or acknowledge"

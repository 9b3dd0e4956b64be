include = ["signoff/groyne_cdr.limits.toml", "signoff/groyne_cdr.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/groyne_cdr/synth/netlist.v"
odb = "build/groyne_cdr/final/final.odb"
gds = "build/groyne_cdr/final/final.gds"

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
lef = "build/cdr_channel/views/cdr_channel.lef"
gds = "build/cdr_channel/final/final.gds"
lib = { slow = "build/cdr_channel/views/cdr_channel_slow.lib", fast = "build/cdr_channel/views/cdr_channel_fast.lib", typical = "build/cdr_channel/views/cdr_channel_typical.lib" }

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

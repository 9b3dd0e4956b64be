include = "signoff/cdr_channel.limits.toml"
design = "designs/cdr_channel.json"
patience = 4

[files]
synth = "build/cdr_channel/synth/netlist.v"
odb = "build/cdr_channel/final/final.odb"
gds = "build/cdr_channel/final/final.gds"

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

# samples: the top budget of 400 ps plus the top input buffer and up to 10 um
[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"

# broadcast: two top stages away, about 515 um of wire from the strip centre
[[timing.port]]
name = "bc_*"
modes = ["func", "bist"]
input_ns = [0.03, 0.5]
driver = "BUFx2_ASAP7_75t_R"

# BIST command: the same tree as the broadcast
[[timing.port]]
name = "bist_cmd*"
modes = ["func", "bist"]
input_ns = [0.03, 0.5]
driver = "BUFx2_ASAP7_75t_R"

# core reset: the top tree's last stage sits right above the partition
[[timing.port]]
name = "rst_core_sync_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"

# ring reset: half a ring period, as the ring hop
[[timing.port]]
name = "rst_ring_sync_n"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

# ring hop: each side of a hop gets half of the 4 ns period
[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# outputs to top registers right above the north edge
[[timing.port]]
name = "edge_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.15]
load_ff = 5

[[timing.port]]
name = "tie_rec*"
modes = ["func", "bist"]
output_ns = [0.0, 0.15]
load_ff = 5

[[timing.port]]
name = "bist_err*"
modes = ["func", "bist"]
output_ns = [0.0, 0.15]
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.15]
load_ff = 5

# scan shift: the tester's 4 ns plus up to 1 ns across the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

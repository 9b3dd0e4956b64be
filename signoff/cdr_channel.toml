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

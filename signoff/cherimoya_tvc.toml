include = "signoff/cherimoya_tvc.limits.toml"
design = "design.json"
patience = 4

# The database that layout and timing checks read; -D stage=3_place judges a placed database while working.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/cherimoya_tvc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cherimoya_tvc/base/$stage.odb"
gds = "build/flow/results/asap7/cherimoya_tvc/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

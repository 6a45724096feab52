# ===========================================================================
# pbuf.toml -- sign-off configuration of the base revision
# ===========================================================================
include = "signoff/pbuf.limits.toml"
design  = "design.json"

[files]
synth = "build/pbuf/1_synth.v"
odb   = "build/pbuf/6_final.odb"
gds   = "build/pbuf/6_final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# macros and the project's models
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

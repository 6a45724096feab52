# ===========================================================================
# pbuf.toml -- sign-off configuration of the base revision
# ===========================================================================
include = ["signoff/pbuf.limits.toml", "signoff/power.toml"]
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

# scan
# Synthesis gives every flop its scan twin with SE on scan_en and SI tied
# low. Placement stitches the chains and drives scan_out, so equivalence
# holds scan_en low and leaves the chain ports out.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement"

# one active class per port must still carry 400 Gb/s of 64-byte cells,
# 781.25 Mcell/s or 0.8334 cells per cycle at 937.5 MHz
[[goal]]
figure = "bench_one_class_cells_per_cycle"
min    = 0.834

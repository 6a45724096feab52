# ===========================================================================
# pbuf_eco.toml -- sign-off configuration of the incast ECO revision
# ===========================================================================
include = ["signoff/pbuf.limits.toml", "$sources"]
design  = "build/eco/design.json"

# ECO build and supply sources
# The ECO keeps the base's floorplan and grid, so the sources are the
# base's, copied into the ECO build by make. A run that reads no layout
# takes -D sources=/dev/null.
[vars]
build   = "build/eco/pbuf"
sources = "$build/power_sources.toml"

# files.synth is the patched RTL as synthesized, whose cones the ECO copied
[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# The ECO starts from the base's routed database and keeps its clock tree,
# pins and outline. The new flop hangs on an existing leaf of the tree.
[frozen]
start  = "$build/0_base.odb"
keep   = ["clock_tree", "pins", "pin_order", "outline"]
except = ["pair_selector.overflow_crowded_reg"]
reason = "the crowded flag is the one flop that the ECO adds, and its clock pin joins the leaf net of the selector's pointer registers"

# at most 300 cells added or moved
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 300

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
# low. Placement stitches the chains, and the ECO puts its flop into one,
# so equivalence holds scan_en low and leaves the chain ports out.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement and extended by the ECO"

# one active class per port must still carry 400 Gb/s of 64-byte cells,
# 781.25 Mcell/s or 0.8334 cells per cycle at 937.5 MHz
[[goal]]
figure = "bench_one_class_cells_per_cycle"
min    = 0.834

# structure
[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the only writable registers are the 11-bit thresholds, whose bits and strobes lie in the two low bytes"

[[allow]]
what   = "constant_output"
names  = ["rd_class[3]"]
reason = "the class field is 4 bits wide so that the pins do not change with CLASSES, and at 6 classes its top bit is 0"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, and both have a low bit of 0"

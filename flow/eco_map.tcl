# ==========================================================================
# eco_map.tcl -- mapping of the ECO cone for delay
# ==========================================================================

yosys -import

set lib_dir $::env(SYNTH_LIB_DIR)
set cone    $::env(ECO_CONE)
set mapped  $::env(ECO_MAPPED)

# Cell functions
# The cone is read as the patched netlist's cells, whose functions come
# from Liberty, so that it can be mapped again as plain logic.
set logic_libs {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF} {
    lappend logic_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_*.lib]
  }
}
foreach lib $logic_libs {
  read_liberty -overwrite -ignore_miss_func $lib
}
read_verilog $cone
hierarchy -top eco_cone
flatten
yosys proc
opt
techmap
opt -purge

# Mapping
# The cone lies in the selector loop, which the synthesis mapped against
# the whole period. It is mapped here against a target far below it, so
# that ABC takes the shallowest structure it finds.
set abc_args {}
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
# Clock inverters are kept for the trees, as in synthesis, where ABC
# against the period never chose them.
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* CKINV*} {
  lappend abc_args -dont_use $cell
}

# The cone's inputs are nets of the base, some of them already loaded,
# so they are given the drive and load of the synthesis. Without them ABC
# put an INVx13 on an overflow_free net, whose AO21x1 driver then took
# 78 ps at SS.
set constraints [file rootname $mapped].constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file
abc {*}$abc_args -constr $constraints -D 100 -script "+strash;dch;map,{D};topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
opt_clean -purge
splitnets
stat
write_verilog -noattr $mapped

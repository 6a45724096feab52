# ==========================================================================
# synth.tcl -- Yosys synthesis of pbuf for ASAP7
# ==========================================================================

yosys -import

set out_dir  $::env(SYNTH_OUT)
set lib_dir  $::env(SYNTH_LIB_DIR)
set top      pbuf
file mkdir $out_dir/reports

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

proc liberty {flavour} {
  global lib_dir
  set files {}
  foreach group {AO OA SIMPLE INVBUF} {
    lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_*.lib]
  }
  return $files
}

# Logic maps to all three flavours, since SLVT buys the selector loop its
# setup margin. synth.mk holds SLVT to 32% of the cells. Flops and clock
# gates are RVT.
set flop_lib    [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_*.lib]
set logic_libs  [concat [liberty LVT] [liberty RVT] [liberty SLVT]]
set macros      {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64}

foreach lib [concat $logic_libs $flop_lib] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach macro $macros {
  read_liberty -lib -overwrite -setattr liberty_cell $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}

# --------------------------------------------------------------------------
# RTL
# --------------------------------------------------------------------------

set slang_args [list --top $top --ignore-assertions --threads 4]
foreach cell [concat $macros ICGx1_ASAP7_75t_R] {
  lappend slang_args --blackboxed-module $cell
}
set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)}]
if {$hierarchical} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Replicated reset registers are marked (* keep *), on the register or on
# its output. Map them to single bits and keep each one, because wreduce and
# opt_merge would otherwise fold the copies back into one register.
simplemap a:keep t:\$*dff* %i w:* a:keep %i %ci1 t:\$*dff* %i %u
setattr -set keep 1 a:keep t:\$_*DFF* %i w:* a:keep %i %ci1 t:\$_*DFF* %i %u

# --------------------------------------------------------------------------
# Generic synthesis
# --------------------------------------------------------------------------

# Adders are left to ABC as plain gates behind a Kogge-Stone carry tree.
# The kit's full-adder cells gave ripple paths and about 15% more cells.
set flatten [expr {$hierarchical ? "" : "-flatten"}]
synth -top $top {*}$flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Register bits are named after their RTL signals, so that equivalence and
# scan keep the names through the flop mapping below.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt_clean

# --------------------------------------------------------------------------
# Flops and scan
# --------------------------------------------------------------------------

# ASAP7 flops have only an inverted output, so each flop is followed by an
# inverter that ABC folds into the logic where it can. The flop then holds
# the register's own value, and the check against the RTL pairs each flop
# with its register. Feeding the flops the inverted D saved 3,800 cells,
# but every register was stored inverted and that check could not pair
# them.
set flop_map $out_dir/flop_map.v
set file [open $flop_map w]
puts $file {module \$_DFF_P_ (input D, input C, output Q);
  wire QN;
  DFFHQNx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(QN));
  assign Q = ~QN;
endmodule}
close $file
dfflegalize -cell \$_DFF_P_ x
techmap -map $flop_map
simplemap
opt -purge

# Swap each flop for its scan twin SDFHx1, which has the same function with
# SE low. SE goes to scan_en, and SI stays low until the chains are stitched.
chtype -map DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
foreach module [tee -q -s result.string select -list-mod *] {
  yosys cd $module
  set enable [expr {[llength [tee -q -s result.string select -list w:scan_en]] ? "scan_en" : "1'b0"}]
  foreach flop [tee -q -s result.string select -list t:SDFHx1_ASAP7_75t_R] {
    set name [string range $flop [string length $module/] end]
    connect -nomap -port $name SE $enable
    connect -nomap -port $name SI 1'b0
  }
  yosys cd
}

# --------------------------------------------------------------------------
# Logic
# --------------------------------------------------------------------------

# ABC maps against 600 ps, well under the 1,066.7 ps period, because it
# sees no wires and no scan multiplexer. Against the period it left the
# queue table's admission compare as a chain of single-drive cells, and
# the selector loop kept 136.0 ps at placement, against 155.6 ps at 600 ps
# for 0.7% more cells (run place_05).
set mapping_target_ps 600
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file

set logic_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set abc_args {}
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
foreach cell $logic_dont_use {
  lappend abc_args -dont_use $cell
}
# The script maps for delay against the target, then buffers and sizes
# the result.
setundef -zero
abc {*}$abc_args -constr $constraints -D $mapping_target_ps \
  -script "+strash;dch;map,{D};topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
# insbuf numbers its buffers in the order of the module's connection list,
# which differs from run to run, and the netlist is written sorted by name:
# naming each buffer after the net it drives makes the netlist, and so the
# placement, the same in every run.
autoname {c:$auto$insbuf*}

# Unread stage nets
# Keep is cleared on nets only here, after mapping, because ABC and
# opt_clean leave a driver on every kept net even where its loads read the
# inverse or a copy (the inverter after a register's QN, the insbuf buffer
# onto count_up[0]). Stage nets that are read keep their names, and kept
# registers hold their own attribute.
setattr -unset keep w:*
opt_clean -purge

# Cells without loads
# Every cell less those that drive a cell input or an output port
select -assert-none t:* t:* %ci1 t:* %d o:* %u %ci1 w:* %d %d

# --------------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------------

# The JSON stat leaves the macros out, so that its area is that of the
# standard cells alone.
set stat_args {}
foreach lib [concat $logic_libs $flop_lib] {
  lappend stat_args -liberty $lib
}
set macro_args {}
foreach macro $macros {
  lappend macro_args -liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
tee -q -o $out_dir/reports/synth_check.txt check
tee -q -o $out_dir/reports/synth_stat.txt stat -top $top {*}$stat_args {*}$macro_args
tee -q -o $out_dir/reports/synth_stat.json stat -json -top $top {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

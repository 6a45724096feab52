# ===========================================================================
# finish.tcl -- fill and final views
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build/5_3_hold.odb

# Fill
# Every row is filled, so that the wells and rails run unbroken. Each
# threshold has its own implant, so each gets fillers of its own flavour.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# Picture
exec klayout -b -rd def_file=$build/6_final.def -rd out_file=$build/6_final.png \
  -rd width=900 -rd height=760 -r $root/flow/picture_routed.py

# ===========================================================================
# detail_route.tcl -- detailed route, fill and final views
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build/5_1_grt.odb
set reports $build/reports
file mkdir $reports

# Detailed route
# Signals stay on M2 to M7, as the setup's routing layers say. The seed and
# thread count are fixed, so a run repeats exactly.
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -or_seed    42 \
  -verbose    1
write_db $build/5_2_route.odb

# Fill
# Every row is filled, so that the wells and rails run unbroken.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
check_supplies

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# ===========================================================================
# detail_route.tcl -- detailed route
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

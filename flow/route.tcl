# ===========================================================================
# route.tcl -- global route and repair on its parasitics
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] loop_reserve.tcl]

load_design $build/4_2_cts.odb
set ::clock_tree_built 1

set reports $build/reports
file mkdir $reports

# Global route
global_route \
  -congestion_iterations   100 \
  -congestion_report_file  $reports/5_1_congestion.rpt \
  -verbose
write_db $build/5_1_grt_first.odb

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose as they are read. They are read once the
# wires are estimated, as sign-off reads them after its extraction: read
# before, with no wire on the tree, they chose a register 8 ps later at FF
# than sign-off's, and port hold looked 8 ps better than it was (release_01).
estimate_parasitics -global_routing
source [file join [file dirname [info script]] sdc_loads.tcl]
read_constraints $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
puts "Global route, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair on global route parasitics
# The margins cover the step from global route estimates to extracted
# wires, which left one slew 17 ps over and twelve crossing paths 7 ps
# short of hold in the first routed run with a hold margin of 8 ps. With
# 20 ps, hold repair here had not finished after 30 minutes.
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement 100
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_drv.rpt

# The setup margin covers what the worst paths lose from global route to
# extraction. In release_05 the worst path (regs.core_read_addr[3] to
# counters.read_data) read +24.8 ps on global route's estimate and
# +14.9 ps extracted: its data path was 10 ps faster extracted, but its
# capture clock came 31 ps earlier and its launch clock 11 ps earlier, so
# the skew that helped it shrank from 35 to 14 ps; global route's estimate
# still puts more wire on the later clock branches. With 5 ps of margin
# sign-off kept +12.6 ps; 40 ps aims at the 27 ps that release_04 kept.
# From release_05's tree it resized 83 cells (74 of them to a faster
# threshold), with no change in area at 1 um2, and gave +44.5 ps.
estimate_parasitics -global_routing
tighten_loop
repair_timing -setup -setup_margin 40 -max_passes 100
release_loop
# Hold repair runs on one thread, where it takes no longer. At 12 threads
# two runs from the same tree inserted 141 and 142 hold buffers.
set_thread_count 1
# Hold buffers are the kit's delay cells, freed for this repair alone
# (flow/cts_repair.tcl gives the reason). From release_07's tree, with the
# delay cells in both repairs, this one inserted 54 in place of 142.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
repair_timing -hold  -hold_margin 10 -max_buffer_percent 30 -allow_setup_violations
set_dont_use $hold_cells
set_thread_count [env_or FLOW_THREADS 8]
global_route -start_incremental
detailed_placement -max_displacement 100
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
puts "Global route, after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_drv.rpt
report_loop "global route"

write_guides $build/route.guide
write_db $build/5_1_grt.odb

# ===========================================================================
# cts_repair.tcl -- timing repair with the clock trees built
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

# Constraints with the tree
# The port budgets count from the registers' mean clock arrival, which the
# constraints take from the built tree when clock_tree_built is set.
load_design $build/4_1_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
check_constraints cts

# The scan enable is left free during repair, so that shift paths at the
# functional clocks get the same hold repair as functional ones.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Setup, then hold at FF
# Hold is repaired 10 ps past zero and setup 10 ps, to cover the step from
# placement estimates to extracted wires.
repair_design
repair_timing -setup -setup_margin 10 -max_passes 200
repair_timing -hold  -hold_margin 10 -max_buffer_percent 30 -allow_setup_violations

detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
puts "After repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $build/4_2_cts.odb

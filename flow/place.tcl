# ===========================================================================
# place.tcl -- taps, global and detailed placement, reports
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build/2_floorplan.odb
read_constraints $sdc_func
check_constraints placement
check_macros


# Taps
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   2.16 \
  -halo_width_y   2.16
global_connect

# Global placement
set density 0.60
# Timing-driven placement runs repair_design while the scan inputs still
# share one tie net and scan_en one wire, where it stalls, so placement is
# routability-driven and timing is repaired after the chains are stitched.
global_placement \
  -routability_driven \
  -density      $density \
  -pad_left     1 \
  -pad_right    1

# Scan chains and scan enable
# The functional constraints hold scan_en at 0. It is freed for repair, so
# that its tree is sized like any other net, and held again for the
# reports.
source $root/flow/scan.tcl
source $root/flow/scan_enable.tcl
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_design_area
write_db $build/3_1_place_gp.odb

# Electrical repair
repair_design -verbose
report_design_area

# Setup repair
# Repair aims 20 ps past zero to leave room for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -max_passes 200

# Detailed placement
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_macros
check_constraints placed

estimate_parasitics -placement
write_db $build/3_2_place.odb
write_def $build/3_2_place.def

# Reports
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt

# Worst paths with their depth in cells
proc path_summary { paths } {
  foreach path $paths {
    set depth -1
    foreach point [get_property $path points] {
      if { [get_property [get_property $point pin] direction] eq "output" } {
        incr depth
      }
    }
    puts [format "%8.1f ps  %2d cells  %s -> %s" [get_property $path slack] $depth \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

puts "Worst paths"
path_summary [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]

# Selector loop
# The pick, the queue table and its update must keep 150 ps of setup slack
# for the ECO.
set loop_registers {}
foreach register [all_registers -cells] {
  if { [regexp {^(pair_selector|queue_table)\.} [get_full_name $register]] } {
    lappend loop_registers $register
  }
}
set loop_paths [find_timing_paths -from $loop_registers -to $loop_registers -path_delay max \
  -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
puts "Selector loop, [llength $loop_registers] registers, reserve 150 ps"
path_summary $loop_paths

puts "Cells: [llength [get_cells *]]"
report_design_area

# Picture
exec klayout -b -rd def_file=$build/3_2_place.def -rd out_file=$build/3_2_place.png \
  -rd width=900 -rd height=760 -r $root/flow/picture.py

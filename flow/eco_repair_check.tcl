# ===========================================================================
# eco_repair_check.tcl -- extracted slack of the repaired ECO by mode
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set input [env_or ECO_CHECK_DB $build/6_final.odb]
set mode  [env_or ECO_MODE func]
load_design $input
set ::clock_tree_built 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/eco_check_$mode.spef
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
file delete $spef

# Each mode keeps its own case analysis here, as in sign-off.
source [file join [file dirname [info script]] sdc_loads.tcl]
read_constraints [expr { $mode eq "shift" ? $sdc_shift : $sdc_func }]
set_propagated_clock [all_clocks]

proc worst_path { delay corner } {
  return [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
}

set results {}
foreach {delay corner} {max ss min ff min ss} {
  set path  [worst_path $delay $corner]
  set slack [get_property $path slack]
  dict set results $delay/$corner $slack
  puts [format "Check %s %s %s/%s: %.2f ps, %s -> %s" [file tail $input] $mode $delay $corner $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if { $mode eq "func" && [dict get $results max/ss] < 10.0 } {
  puts "Warning: setup at SS is below 10 ps"
}

set misses [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
foreach path $misses {
  puts [format "Hold miss: %.2f ps, %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if { [llength $misses] > 0 || [dict get $results max/ss] < 0.0 || [dict get $results min/ss] < 0.0 } {
  puts "Error: $mode mode has negative slack after the ECO's repair"
  exit 1
}

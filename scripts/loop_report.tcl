# ===========================================================================
# loop_report.tcl -- setup slack of the selector loop at SS
# ===========================================================================
# Run as: openroad -no_init -exit scripts/loop_report.tcl with LOOP_DB set
# to a database after the clock trees and, for a routed one, LOOP_SPEF to
# its extracted parasitics at SS.

source [file join [file dirname [info script]] .. flow setup.tcl]

proc fail { message } {
  puts "Error: $message"
  puts "SELECTOR LOOP FAIL"
  exit 1
}

if { ![info exists ::env(LOOP_DB)] || ![file exists $::env(LOOP_DB)] } {
  fail "LOOP_DB is not set or names no file"
}
load_design $::env(LOOP_DB)
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
if { [info exists ::env(LOOP_SPEF)] } {
  if { ![file exists $::env(LOOP_SPEF)] } {
    fail "LOOP_SPEF names no file"
  }
  read_spef -corner ss $::env(LOOP_SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The pick, the queue table and its update must keep this much setup
# slack in the base revision for the ECO. The ECO revision has spent it,
# and is held to positive slack with LOOP_RESERVE=0.
set reserve 150.0
if { [info exists ::env(LOOP_RESERVE)] } {
  set reserve $::env(LOOP_RESERVE)
}

set loop_registers {}
foreach register [all_registers -cells] {
  if { [regexp {^(pair_selector|queue_table)\.} [get_full_name $register]] } {
    lappend loop_registers $register
  }
}
if { [llength $loop_registers] == 0 } {
  fail "no selector or queue table registers"
}
set paths [find_timing_paths -from $loop_registers -to $loop_registers -path_delay max \
  -corner ss -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if { [llength $paths] == 0 } {
  fail "no timed path inside the selector loop"
}

puts "Selector loop on $::env(LOOP_DB) with $parasitics parasitics, [llength $loop_registers] registers"
foreach path $paths {
  puts [format "%8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set worst [get_property [lindex $paths 0] slack]
if { $worst < $reserve } {
  puts [format "SELECTOR LOOP FAIL (%.1f ps against a reserve of %.0f ps)" $worst $reserve]
  exit 1
}
puts [format "SELECTOR LOOP PASS (%.1f ps against a reserve of %.0f ps)" $worst $reserve]

# ===========================================================================
# loop_reserve.tcl -- selector loop reserve during setup repair
# ===========================================================================

# The selector loop (the pick, the queue table and its update) must keep
# 150 ps of setup slack at SS for the incast ECO. The repair stages work only
# on paths below their own margins, so a loop at +100 ps is never touched.
# Around each setup repair its register-to-register paths are therefore
# held 180 ps tighter than the period: the reserve plus 30 ps for the step
# from the stage's wire estimate to the extraction, which took 14.5 ps from
# placement to global route in the trial of release_04. The constraint
# lives only in the flow; sign-off holds no path to it.

set loop_margin 180.0

proc loop_registers { } {
  set registers {}
  foreach register [all_registers -cells] {
    if { [regexp {^(pair_selector|queue_table)\.} [get_full_name $register]] } {
      lappend registers $register
    }
  }
  if { [llength $registers] == 0 } {
    puts "Error: no selector or queue table registers"
    exit 1
  }
  return $registers
}

proc tighten_loop { } {
  set period [get_property [get_clocks core_clk] period]
  set registers [loop_registers]
  set_max_delay [expr { $period - $::loop_margin }] -from $registers -to $registers
}

proc release_loop { } {
  set registers [loop_registers]
  unset_path_exceptions -setup -from $registers -to $registers
}

# Worst loop paths, printed after each repair
proc report_loop { stage } {
  set registers [loop_registers]
  set paths [find_timing_paths -from $registers -to $registers -path_delay max \
    -corner ss -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  puts "Selector loop, $stage, [llength $registers] registers, reserve 150 ps"
  foreach path $paths {
    puts [format "%8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

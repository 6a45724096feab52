# ===========================================================================
# eco_repair.tcl -- setup and hold repair of the routed ECO
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build/5_2_eco.odb
set ::clock_tree_built 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Extraction
# As in the base's routed repair, each corner reads the extracted wires on
# its own, and the constraints are read after them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef -corner ss $build/5_3_eco.spef
read_spef -corner ff $build/5_3_eco.spef

# Scan enable is left free, so that the scan hops of shift mode are timed
# together with the functional paths, as in the base's routed repair.
source [file join [file dirname [info script]] sdc_loads.tcl]
read_constraints $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

proc hold_paths { target } {
  return [find_timing_paths -path_delay min -corner ff -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $target]
}

proc setup_paths { target } {
  return [find_timing_paths -path_delay max -corner ss -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $target]
}

proc worst_path { delay corner } {
  return [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
}

proc path_text { path } {
  return [format "%.2f ps, %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc read_wires { } {
  global build
  read_spef -corner ss $build/5_3_eco.spef
  read_spef -corner ff $build/5_3_eco.spef
}

proc output_pin { inst } {
  return [get_pins -of_objects $inst -filter "direction == output"]
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Hold is repaired to 3 ps at FF, not to zero, because one scan hop
# (queue_table.picked_count[14]_reg/SI) read +3.1 ps in release_04's routed
# ECO and -0.14 ps in a later route of the same ECO. Setup at SS must stay
# above 10 ps and no worse than the routed ECO had it, so every change is
# judged against the larger of the two.
set hold_target  [env_or ECO_HOLD_TARGET 3.0]
set setup_target 10.0

set setup_before [get_property [worst_path max ss] slack]
set setup_floor  [expr { max($setup_target, $setup_before) }]

puts "Routed ECO, before the repair"
puts "Setup at SS: [path_text [worst_path max ss]]"
puts "Hold at FF:  [path_text [worst_path min ff]]"
set misses [hold_paths $hold_target]
puts [format "Hold: %d endpoints below the target of %.1f ps at FF" [llength $misses] $hold_target]
foreach path $misses {
  puts "  [path_text $path]"
}
puts [format "Setup: %d endpoints below %.1f ps at SS, floor for the repair %.2f ps" \
  [llength [setup_paths $setup_target]] $setup_target $setup_floor]

# Registers, clock gates, macros and every cell of the frozen clock tree
# keep their masters.
proc data_cell { inst } {
  if { [regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} [get_property $inst ref_name]] } {
    return 0
  }
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin is_clock] } {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Setup repair by threshold swap
# ---------------------------------------------------------------------------

# A regular or low threshold gate on a path below 10 ps at SS takes its
# faster twin, kept only while the hold slack through it stays at the
# hold target.
set faster {}
for { set round 0 } { $round < 4 } { incr round } {
  set paths [setup_paths $setup_target]
  if { [llength $paths] == 0 } {
    break
  }
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst   [get_cells -of_objects [get_property $point pin]]
      set name   [get_full_name $inst]
      set master [get_property $inst ref_name]
      if { [dict exists $faster $name] || ![data_cell $inst] } {
        continue
      }
      if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour] } {
        dict set candidates $name [list $master [expr { $flavour eq "R" ? "${stem}L" : "${stem}SL" }]]
      }
    }
  }
  if { [dict size $candidates] == 0 } {
    break
  }
  dict for {name masters} $candidates {
    replace_cell [get_cells $name] [lindex $masters 1]
  }
  read_wires
  set changed 0
  set undone  0
  dict for {name masters} $candidates {
    set inst [get_cells $name]
    if { [get_property [output_pin $inst] slack_min] < $hold_target } {
      replace_cell $inst [lindex $masters 0]
      incr undone
      continue
    }
    dict set faster $name $masters
    incr changed
  }
  if { $undone > 0 } {
    read_wires
  }
  puts "Setup: round $round swapped $changed cells, $undone undone for hold"
  if { $changed == 0 } {
    break
  }
}

# ---------------------------------------------------------------------------
# Hold repair by threshold swap
# ---------------------------------------------------------------------------

# A low or super-low threshold gate on a path below the hold target takes
# its slower twin, of the same footprint and pins, kept only while the
# setup slack through it stays above the floor.
set slower {}
for { set round 0 } { $round < 4 } { incr round } {
  set paths [hold_paths $hold_target]
  if { [llength $paths] == 0 } {
    break
  }
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst   [get_cells -of_objects [get_property $point pin]]
      set name   [get_full_name $inst]
      set master [get_property $inst ref_name]
      if { [dict exists $slower $name] || [dict exists $faster $name] || ![data_cell $inst] } {
        continue
      }
      if { [regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour] } {
        dict set candidates $name [list $master [expr { $flavour eq "SL" ? "${stem}L" : "${stem}R" }]]
      }
    }
  }
  if { [dict size $candidates] == 0 } {
    break
  }
  dict for {name masters} $candidates {
    replace_cell [get_cells $name] [lindex $masters 1]
  }
  read_wires
  set changed 0
  set undone  0
  dict for {name masters} $candidates {
    set inst [get_cells $name]
    if { [get_property [output_pin $inst] slack_max] < $setup_floor } {
      replace_cell $inst [lindex $masters 0]
      incr undone
      continue
    }
    dict set slower $name $masters
    incr changed
  }
  if { $undone > 0 } {
    read_wires
  }
  puts "Hold: round $round swapped $changed cells, $undone undone for setup"
  if { $changed == 0 } {
    break
  }
}

# ---------------------------------------------------------------------------
# Hold repair by delay cell
# ---------------------------------------------------------------------------

# A miss that no swap can take, such as a scan hop from one flop's QN
# straight to the next flop's SI, gets a delay cell in front of its
# endpoint pin alone, so that the driver's other loads keep their timing.
# The smallest regular-threshold HB cell that lifts the endpoint to the
# target is kept, provided setup there stays above the floor. The nets
# that the cell splits have no extracted wires in this session, so the
# estimate leaves out the short wire to the endpoint, and the check after
# routing decides.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set cell_limit  300

source [file join [file dirname [info script]] eco_count.tcl]
lassign [eco_changes $build/0_base.odb] added moved resized
set budget [expr { $cell_limit - [llength $added] - [llength $moved] }]
puts "Cells: [llength $added] added and [llength $moved] moved by the ECO so far, $budget left for delay cells"

# The endpoints are read before any insertion, since an insertion
# invalidates the paths found before it.
set endpoints {}
foreach path [hold_paths $hold_target] {
  lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
}

set delays  {}
set refused {}
foreach entry $endpoints {
  lassign $entry endpoint slack
  set pin_name [get_full_name $endpoint]
  if { [dict size $delays] >= $budget } {
    dict set refused $pin_name "no cells left in the ECO's count"
    continue
  }
  if { [get_property $endpoint is_port] || [get_property $endpoint is_clock] } {
    dict set refused $pin_name "not a data pin of a cell"
    continue
  }
  set db_inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $endpoint]]]]
  if { $db_inst eq "NULL" } {
    set db_inst [$block findInst [get_full_name [get_cells -of_objects $endpoint]]]
  }
  if { $db_inst eq "NULL" } {
    dict set refused $pin_name "no database instance"
    continue
  }
  lassign [$db_inst getLocation] x y
  set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $endpoint -location $location \
    -buffer_name eco_hold_ -net_name eco_hold_net_
  set delay_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $endpoint] \
    -filter "direction == output"]]
  set kept ""
  foreach master $delay_cells {
    replace_cell $delay_inst $master
    if { [get_property $endpoint slack_max] < $setup_floor } {
      break
    }
    set kept $master
    if { [get_property $endpoint slack_min] >= $hold_target } {
      break
    }
  }
  if { $kept eq "" } {
    remove_buffers $delay_inst
    dict set refused $pin_name "setup at the floor"
    continue
  }
  replace_cell $delay_inst $kept
  dict set delays $pin_name [list $kept {*}$location]
  puts [format "Hold: %s at %.2f ps gets %s %s, %.2f ps after" $pin_name $slack \
    [get_full_name $delay_inst] $kept [get_property $endpoint slack_min]]
}
dict for {pin reason} $refused {
  puts "Hold: no delay cell at $pin, $reason"
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

puts "Repair: [dict size $faster] cells swapped faster, [dict size $slower] slower, [dict size $delays] delay cells"
puts "Estimate after the repair"
puts "Setup at SS: [path_text [worst_path max ss]]"
puts "Hold at FF:  [path_text [worst_path min ff]]"

# Edits for the routed database
# The extraction rewrites the wires of this session's database, so the
# edits are written out and made on the routed database by
# flow/eco_repair_route.tcl.
set edits [open $build/5_3_eco_repair.txt w]
dict for {name masters} $faster {
  puts $edits [list swap $name [lindex $masters 1]]
}
dict for {name masters} $slower {
  puts $edits [list swap $name [lindex $masters 1]]
}
dict for {pin_name delay} $delays {
  puts $edits [list delay $pin_name {*}$delay]
}
close $edits

# ===========================================================================
# hold_eco.tcl -- setup and hold repair on the routed block
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build/5_2_route.odb
set ::clock_tree_built 1

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Extraction
# Each corner reads the extracted wires on its own, since one read for
# both leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_extracted.spef
read_spef -corner ss $build/5_3_extracted.spef
read_spef -corner ff $build/5_3_extracted.spef

# The constraints are read after the extracted wires, so that the register
# that the port budgets count from is chosen with them, as in sign-off.
# Read before, they chose one 8 ps later at FF, and this stage read +2.0 ps
# of hold on a scan input where sign-off read -0.4 ps (release_01).
source [file join [file dirname [info script]] sdc_loads.tcl]
read_constraints $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Hold is repaired to 3 ps at FF, not to zero, because the ECO reroutes
# wires beside the frozen clock tree and cannot repair the tree. In
# release_03 the ECO took 1.4 ps from the base's worst hold path that way.
# This stage aims 1 ps past that margin, because its own extraction and
# sign-off's read the same path up to 0.54 ps apart, either way: +0.7
# against +1.24 ps in release_07, +4.6 against +4.39 ps in release_06.
# In release_08 (commit 7204035) this stage left its worst endpoint at
# +3.0 ps.
set hold_target 4.0

proc hold_paths { } {
  return [find_timing_paths -path_delay min -corner ff -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $::hold_target]
}

proc setup_paths { } {
  return [find_timing_paths -path_delay max -corner ss -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0.0]
}

proc read_wires { } {
  global build
  read_spef -corner ss $build/5_3_extracted.spef
  read_spef -corner ff $build/5_3_extracted.spef
}

puts "Routed, before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set before [llength [hold_paths]]
puts "Hold: $before endpoints below $hold_target ps at FF"
puts "Setup: [llength [setup_paths]] endpoints below zero at SS"

# Slew repair by threshold swap
# The driver of a pin over its slew limit is swapped for its faster twin.
# In route_03 one read port flop's data pin had 332.8 ps at SS against
# 320 ps after routing.
set faster {}
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
foreach line [split $slew_report "\n"] {
  if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name slack] } {
    continue
  }
  set pin [sta::find_pin $pin_name]
  if { $pin eq "NULL" || $pin eq "" } {
    puts "Error: slew report names no pin: $line"
    exit 1
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst   [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if { [regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} $master] } {
      continue
    }
    if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour] } {
      set target [expr { $flavour eq "R" ? "${stem}L" : "${stem}SL" }]
      replace_cell $inst $target
      dict set faster [get_full_name $inst] "$master $target"
      puts "Slew: $pin_name at $slack ps, driver [get_full_name $inst] swapped to $target"
    }
  }
}
if { [dict size $faster] > 0 } {
  read_wires
}

# Setup repair by threshold swap
# A regular or low threshold gate on a failing path at SS is swapped for
# its faster twin of the same footprint, and kept only while the hold
# slack through it stays above 5 ps at FF. In route_03 one path from
# reg_clk into the counters' read data missed by 6.1 ps after routing.
for { set round 0 } { $round < 4 } { incr round } {
  set paths [setup_paths]
  if { [llength $paths] == 0 } {
    break
  }
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst   [get_cells -of_objects [get_property $point pin]]
      set name   [get_full_name $inst]
      set master [get_property $inst ref_name]
      if { [dict exists $faster $name] || [regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} $master] } {
        continue
      }
      if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour] } {
        dict set candidates $name [list $master [expr { $flavour eq "R" ? "${stem}L" : "${stem}SL" }]]
      }
    }
  }
  dict for {name masters} $candidates {
    replace_cell [get_cells $name] [lindex $masters 1]
  }
  read_wires
  set changed 0
  set undone 0
  dict for {name masters} $candidates {
    lassign $masters master target
    set inst [get_cells $name]
    if { [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_min] < 5.0 } {
      replace_cell $inst $master
      incr undone
      continue
    }
    dict set faster $name "$master $target"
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
dict for {name change} $faster {
  puts "Setup: swapped $name $change"
}
puts "Setup: [dict size $faster] cells swapped to a faster threshold, [llength [setup_paths]] endpoints below zero at SS"

# Repair by threshold swap
# A buffer or gate of the low or super-low threshold on a short path is
# swapped for its regular-threshold twin, which has the same footprint
# and pins, so no wire moves. The detailed router could not route an
# inserted buffer into the finished block (run hold_01). A swap is kept
# only while the setup slack through the cell stays above 10 ps at SS.
set swapped {}
set kept_back 0
for { set round 0 } { $round < 4 } { incr round } {
  set paths [hold_paths]
  if { [llength $paths] == 0 } {
    break
  }
  # The paths are read in full before any swap, since a swap invalidates
  # the paths found before it.
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst   [get_cells -of_objects [get_property $point pin]]
      set name   [get_full_name $inst]
      set master [get_property $inst ref_name]
      if { [dict exists $swapped $name] || [regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} $master] } {
        continue
      }
      if { [regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour] } {
        dict set candidates $name [list $master [expr { $flavour eq "SL" ? "${stem}L" : "${stem}R" }]]
      }
    }
  }

  # A swapped cell's nets lose their extracted parasitics, so the wires
  # are read again before the setup slack through each swap is judged.
  dict for {name masters} $candidates {
    replace_cell [get_cells $name] [lindex $masters 1]
  }
  read_wires
  set changed 0
  set undone 0
  dict for {name masters} $candidates {
    lassign $masters master target
    set inst [get_cells $name]
    if { [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max] < 10.0 } {
      replace_cell $inst $master
      incr undone
      continue
    }
    dict set swapped $name "$master $target"
    incr changed
  }
  if { $undone > 0 } {
    read_wires
    incr kept_back $undone
  }
  puts "Hold: round $round swapped $changed cells"
  if { $changed == 0 } {
    break
  }
}

# Repair by delay cell
# A hold miss whose path keeps no low or super-low threshold cell has no
# threshold swap left. A BUFx2 on such a path becomes the HB2xp67 delay
# cell of the same threshold, which has the same size. Its pin shapes
# differ from the buffer's in part, so the swap is made only where every
# M1 via that the router put on the cell's pins stands on a shape that both
# cells have, so that no wire moves. The platform keeps the delay cells
# from the flow's own repair; here they are placed only by this swap. In
# release_02 the one miss left after routing was such a path, a scan input
# through three BUFx2 hold buffers into a reg_clk register, at -1.4 ps.
proc local_point { inst x y } {
  set transform [$inst getTransform]
  lassign [$transform getOffset] ox oy
  switch [$transform getOrient] {
    R0   { return [list [expr { $x - $ox }] [expr { $y - $oy }]] }
    MX   { return [list [expr { $x - $ox }] [expr { $oy - $y }]] }
    MY   { return [list [expr { $ox - $x }] [expr { $y - $oy }]] }
    R180 { return [list [expr { $ox - $x }] [expr { $oy - $y }]] }
  }
  return {}
}

proc pin_rects { master terminal } {
  set rects {}
  foreach mpin [[$master findMTerm $terminal] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] eq "M1" } {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rects
}

# The M1 vias of a net that lie inside the instance, in its own coordinates
proc pin_vias { inst net } {
  set box    [$inst getBBox]
  set points {}
  set wire   [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  set op [$decoder next]
  while { $op != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [$decoder getPoint]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA } {
      set via [expr { $op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia] }]
      lassign $point x y
      if { [[$via getBottomLayer] getName] eq "M1"
           && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        lappend points [local_point $inst $x $y]
      }
    }
    set op [$decoder next]
  }
  return $points
}

proc same_access { inst target } {
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $target]
  if { $new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set terminal [[$iterm getMTerm] getName]
    set shared {}
    set new_rects [pin_rects $new $terminal]
    foreach rect [pin_rects $old $terminal] {
      if { [lsearch -exact $new_rects $rect] >= 0 } {
        lappend shared $rect
      }
    }
    set vias [pin_vias $inst $net]
    if { [llength $vias] == 0 } {
      return 0
    }
    foreach point $vias {
      if { [llength $point] != 2 } {
        return 0
      }
      lassign $point x y
      set inside 0
      foreach rect $shared {
        lassign $rect x0 y0 x1 y1
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          set inside 1
        }
      }
      if { !$inside } {
        return 0
      }
    }
  }
  return 1
}

set delayed {}
set refused {}
for { set round 0 } { $round < 4 } { incr round } {
  set paths [hold_paths]
  if { [llength $paths] == 0 } {
    break
  }
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst   [get_cells -of_objects [get_property $point pin]]
      set name   [get_full_name $inst]
      set master [get_property $inst ref_name]
      if { [dict exists $delayed $name] || [dict exists $candidates $name]
           || ![regexp {^BUFx2_ASAP7_75t_(R|L|SL)$} $master -> flavour] } {
        continue
      }
      set target HB2xp67_ASAP7_75t_$flavour
      set db_inst [$block findInst $name]
      if { $db_inst eq "NULL" } {
        set db_inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if { $db_inst eq "NULL" || ![same_access $db_inst $target] } {
        dict set refused $name 1
        continue
      }
      dict set candidates $name [list $master $target]
    }
  }
  dict for {name masters} $candidates {
    replace_cell [get_cells $name] [lindex $masters 1]
  }
  read_wires
  set changed 0
  set undone 0
  dict for {name masters} $candidates {
    lassign $masters master target
    set inst [get_cells $name]
    if { [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max] < 10.0 } {
      replace_cell $inst $master
      incr undone
      continue
    }
    dict set delayed $name "$master $target"
    incr changed
  }
  if { $undone > 0 } {
    read_wires
  }
  puts "Hold: round $round gave $changed buffers the delay cell, $undone undone for setup"
  if { $changed == 0 } {
    break
  }
}
puts "Hold: [dict size $delayed] buffers became delay cells, [dict size $refused] refused for their vias"
dict for {name change} $delayed {
  puts "Hold: delay cell $name $change"
}

# Repair by clock buffer threshold
# A miss that the data path cannot take, a scan hop with no cell between
# the flops or a macro input whose path is already of the regular
# threshold, is repaired at its clocks: the lowest clock buffer of the
# capture branch that the launch does not share takes its faster twin,
# and the lowest of the launch branch its slower twin. Twins have the same
# footprint and pins, so no wire moves. A round is kept only while the
# worst setup slack stays above 10 ps at SS and the misses fall, and
# undone in full otherwise. In release_03 global route's estimate had put
# every hold path at +10.0 ps or more, and the extraction read 9 scan hops
# from the write port's gated hold registers and 42 inputs of one cell
# macro, whose clock path of its own has 240 um of wire, at -10.2 to
# -0.1 ps.
proc clock_input { inst } {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] in {A CLK clk} } {
      return $pin
    }
  }
  return ""
}

# Clock buffers from a sink's clock pin up to the clock port, lowest first
proc clock_chain { inst } {
  set chain {}
  set pin [clock_input $inst]
  while { $pin ne "" } {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      break
    }
    set driver [get_cells -of_objects $drivers]
    if { ![regexp {^(BUF|ICG)} [get_property $driver ref_name]] } {
      break
    }
    lappend chain [get_full_name $driver]
    set pin [clock_input $driver]
  }
  return $chain
}

proc twin { master direction } {
  if { ![regexp {^(BUF.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] } {
    return ""
  }
  set order {R L SL}
  set index [expr { [lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1) }]
  if { $index < 0 || $index > 2 } {
    return ""
  }
  return $stem[lindex $order $index]
}

set clock_swaps {}
for { set round 0 } { $round < 4 } { incr round } {
  set paths [hold_paths]
  set misses [llength $paths]
  if { $misses == 0 } {
    break
  }
  set candidates {}
  foreach path $paths {
    set capture [clock_chain [get_cells -of_objects [get_property $path endpoint]]]
    set launch {}
    set start [get_property $path startpoint]
    if { ![catch { get_cells -of_objects $start } start_inst] && $start_inst ne "" } {
      set launch [clock_chain $start_inst]
    }
    foreach {chain direction other} [list $capture faster $launch $launch slower $capture] {
      foreach name $chain {
        if { $name in $other } {
          break
        }
        set target [twin [get_property [get_cells $name] ref_name] $direction]
        if { $target ne "" } {
          if { ![dict exists $candidates $name] } {
            dict set candidates $name [list [get_property [get_cells $name] ref_name] $target]
          }
          break
        }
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
  set setup_worst [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set left [llength [hold_paths]]
  if { $setup_worst < 10.0 || $left >= $misses } {
    dict for {name masters} $candidates {
      replace_cell [get_cells $name] [lindex $masters 0]
    }
    read_wires
    puts [format "Hold: round %d of clock swaps undone (%d cells, setup %.1f ps, %d misses against %d)" \
      $round [dict size $candidates] $setup_worst $left $misses]
    break
  }
  dict for {name masters} $candidates {
    if { [dict exists $clock_swaps $name] } {
      dict set clock_swaps $name [list [lindex [dict get $clock_swaps $name] 0] [lindex $masters 1]]
    } else {
      dict set clock_swaps $name $masters
    }
  }
  puts [format "Hold: round %d swapped %d clock buffers, %d misses left, setup %.1f ps" \
    $round [dict size $candidates] $left $setup_worst]
}
dict for {name change} $clock_swaps {
  puts "Hold: clock buffer $name $change"
}

# Repair by inserted delay cell
# A miss that no swap could take gets a delay cell in front of its
# endpoint pin alone, so that the driver's other loads keep their timing.
# The smallest regular-threshold HB cell that lifts the endpoint to the
# target is kept, provided setup there stays above 10 ps at SS. The
# insertion is written out and made by flow/hold_apply.tcl, which places
# the cell with every other cell locked and routes its two nets again. In
# release_07 the one miss left by the swaps was scan_in[15] to
# regs.write_address[6] (SI) at +0.7 ps, a path of regular-threshold
# buffers whose delay cells were refused for their vias; the ECO's own
# repair mended the same pin this way, from +1.28 to +12.74 ps.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set dbu [$block getDbUnitsPerMicron]
set endpoints {}
foreach path [hold_paths] {
  lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
}
set inserted {}
set not_inserted {}
foreach entry $endpoints {
  lassign $entry endpoint slack
  set pin_name [get_full_name $endpoint]
  if { [get_property $endpoint is_port] || [get_property $endpoint is_clock] } {
    dict set not_inserted $pin_name "not a data pin of a cell"
    continue
  }
  set cell_name [get_full_name [get_cells -of_objects $endpoint]]
  set db_inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
  if { $db_inst eq "NULL" } {
    set db_inst [$block findInst $cell_name]
  }
  if { $db_inst eq "NULL" } {
    dict set not_inserted $pin_name "no database instance"
    continue
  }
  lassign [$db_inst getLocation] x y
  set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $endpoint -location $location \
    -buffer_name hold_delay_ -net_name hold_delay_net_
  set delay_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $endpoint] \
    -filter "direction == output"]]
  set kept ""
  foreach master $hold_cells {
    replace_cell $delay_inst $master
    if { [get_property $endpoint slack_max] < 10.0 } {
      break
    }
    set kept $master
    if { [get_property $endpoint slack_min] >= $hold_target } {
      break
    }
  }
  if { $kept eq "" } {
    remove_buffers [list $delay_inst]
    dict set not_inserted $pin_name "setup below 10 ps"
    continue
  }
  replace_cell $delay_inst $kept
  dict set inserted $pin_name [list $kept {*}$location]
  puts [format "Hold: %s at %.2f ps gets %s %s, %.2f ps by the estimate after" $pin_name \
    $slack [get_full_name $delay_inst] $kept [get_property $endpoint slack_min]]
}
dict for {pin reason} $not_inserted {
  puts "Hold: no delay cell inserted at $pin, $reason"
}
puts "Hold: [dict size $inserted] delay cells inserted"

set after [llength [hold_paths]]
puts "Hold: [dict size $swapped] cells swapped to a slower threshold, $kept_back swaps undone for setup"
dict for {name change} $swapped {
  puts "Hold: swapped $name $change"
}
puts "Routed, after the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "Hold: $after endpoints below $hold_target ps at FF"
puts "Setup: [llength [setup_paths]] endpoints below zero at SS"

# Swaps for the routed database
# The extraction rewrites the wires of the session's database, and a GDS
# streamed from it lost M2 ends at thousands of vias. The swaps are
# therefore written as commands, which flow/hold_apply.tcl applies to the
# routed database as detailed route left it.
set swaps [open $build/5_3_swaps.tcl w]
dict for {name change} $faster {
  puts $swaps [list replace_cell $name [lindex $change 1]]
}
dict for {name change} $swapped {
  puts $swaps [list replace_cell $name [lindex $change 1]]
}
dict for {name change} $delayed {
  puts $swaps [list replace_cell $name [lindex $change 1]]
}
dict for {name change} $clock_swaps {
  puts $swaps [list replace_cell $name [lindex $change 1]]
}
dict for {pin_name delay} $inserted {
  puts $swaps [list insert_delay $pin_name {*}$delay]
}
close $swaps

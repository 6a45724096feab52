# ===========================================================================
# eco.tcl -- incast ECO on the base's routed database
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

foreach name {ECO_BASE_DB ECO_PATCH} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "Error: $name is not set or names no file"
    exit 1
  }
}
load_design $::env(ECO_BASE_DB)
set ::clock_tree_built 1
# Constraints after the wire estimate, as in the base's stages
estimate_parasitics -placement
source [file join [file dirname [info script]] sdc_loads.tcl]
read_constraints $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Selector loop before the edit
# ---------------------------------------------------------------------------

proc loop_slack { } {
  set registers {}
  foreach register [all_registers -cells] {
    if { [regexp {^(pair_selector|queue_table)\.} [get_full_name $register]] } {
      lappend registers $register
    }
  }
  set path [lindex [find_timing_paths -from $registers -to $registers -path_delay max \
    -corner ss -group_path_count 1 -sort_by_slack] 0]
  return [format "%.1f ps, %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Slack before and after is taken on placement estimates, since the base's
# extracted parasitics no longer fit once nets change.
estimate_parasitics -placement
puts "Selector loop before the ECO: [loop_slack]"
report_worst_slack -max -digits 1

# ---------------------------------------------------------------------------
# ECO room
# ---------------------------------------------------------------------------

# Placement left one blockage beside the selector for the ECO cells.
set selector_box {}
foreach inst [$block getInsts] {
  if { [string match pair_selector.* [$inst getName]] } {
    lappend selector_box [$inst getLocation]
  }
}
set selector_x [expr { [tcl::mathop::+ {*}[lmap point $selector_box { lindex $point 0 }]] / [llength $selector_box] }]
set selector_y [expr { [tcl::mathop::+ {*}[lmap point $selector_box { lindex $point 1 }]] / [llength $selector_box] }]

set room {}
set room_distance {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set distance [expr { hypot(([$box xMin] + [$box xMax]) / 2 - $selector_x, ([$box yMin] + [$box yMax]) / 2 - $selector_y) }]
  if { $room eq "" || $distance < $room_distance } {
    set room          $blockage
    set room_distance $distance
  }
}
if { $room eq "" } {
  puts "Error: the base database keeps no ECO room"
  exit 1
}
set room_box  [$room getBBox]
set room_x0   [$room_box xMin]
set room_y0   [$room_box yMin]
set room_x1   [$room_box xMax]
set room_y1   [$room_box yMax]
puts [format "ECO room: (%.2f, %.2f) to (%.2f, %.2f) um, %.1f um from the selector's registers" \
  [expr { $room_x0 / double($dbu) }] [expr { $room_y0 / double($dbu) }] \
  [expr { $room_x1 / double($dbu) }] [expr { $room_y1 / double($dbu) }] [expr { $room_distance / double($dbu) }]]
odb::dbBlockage_destroy $room

# ---------------------------------------------------------------------------
# Incremental routing and fill
# ---------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Functional patch
# ---------------------------------------------------------------------------

source $::env(ECO_PATCH)

# The database keeps the brackets of instance and internal net names
# escaped, as DEF writes them, and those of port nets plain.
proc find_inst { name } {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if { $net eq "NULL" } {
    set net [[ord::get_db_block] findNet $name]
  }
  return $net
}

set new_insts {}
foreach {name master_name} $eco_cells {
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    puts "Error: no master $master_name"
    exit 1
  }
  set inst [odb::dbInst_create $block $master $name]
  if { $inst eq "NULL" } {
    puts "Error: instance $name could not be created"
    exit 1
  }
  lappend new_insts $inst
}

set changed_nets {}
foreach {name pin kind value} $eco_pins {
  set iterm [[find_inst $name] findITerm $pin]
  switch $kind {
    net {
      set net [find_net $value]
    }
    register {
      lassign [split $value /] register register_pin
      set source [find_inst $register]
      if { $source eq "NULL" } {
        puts "Error: register $register is not in the database"
        exit 1
      }
      set net [[$source findITerm $register_pin] getNet]
    }
    new {
      set net [$block findNet $value]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block $value]
      }
    }
    default {
      puts "Error: $name/$pin: connection of kind $kind is not handled"
      exit 1
    }
  }
  if { $net eq "NULL" } {
    puts "Error: $name/$pin: net $value is not in the database"
    exit 1
  }
  $iterm connect $net
  dict set changed_nets [$net getName] $net
}

# Register outputs that feed four new cells or more get a buffer for them,
# since an SDFHx1 output with its base loads is slow to take more.
set buffered 0
dict for {name net} $changed_nets {
  set new_loads {}
  set driven_by_register 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      set driven_by_register 1
    } elseif { [lsearch -exact $new_insts [$iterm getInst]] >= 0 && [$iterm isInputSignal] } {
      lappend new_loads $iterm
    }
  }
  if { !$driven_by_register || [llength $new_loads] < 4 } {
    continue
  }
  set buffer     [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] "eco_buffer_$buffered"]
  set buffer_net [odb::dbNet_create $block "eco_buffer_net_$buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  lappend new_insts $buffer
  dict set changed_nets [$buffer_net getName] $buffer_net
  incr buffered
}

# A substituted register keeps its scan successor and the new cells on its
# own output net, and its other loads move to the net that the new cells
# drive in its place. Buffers and inverters after QN (the inverter that
# synthesis puts there, hold and repair buffers) are followed to their
# loads. A string of them that reaches scan inputs only stays. One that
# reaches both moves, and the scan inputs get a copy of its first cell on
# the register's output, so that the chain keeps its polarity and a
# cell's delay for hold.
proc follow_buffers { iterm } {
  set scan {}
  set functional {}
  set inst [$iterm getInst]
  if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
    return [list {} [list $iterm]]
  }
  foreach far [[[$inst findITerm Y] getNet] getITerms] {
    if { [$far isOutputSignal] } {
      continue
    }
    if { [[$far getMTerm] getName] eq "SI" } {
      lappend scan $far
    } else {
      lassign [follow_buffers $far] far_scan far_functional
      lappend scan {*}$far_scan
      lappend functional {*}$far_functional
    }
  }
  return [list $scan $functional]
}

set moved_loads 0
set scan_cells  0
foreach {register pin value} $eco_substitutions {
  set old_net [[[find_inst $register] findITerm $pin] getNet]
  set net     [$block findNet $value]
  foreach load [$old_net getITerms] {
    if { [$load isOutputSignal] || [[$load getMTerm] getName] eq "SI"
         || [lsearch -exact $new_insts [$load getInst]] >= 0 } {
      continue
    }
    lassign [follow_buffers $load] scan_loads functional_loads
    if { [llength $functional_loads] == 0 } {
      continue
    }
    if { [llength $scan_loads] > 0 } {
      set copy     [odb::dbInst_create $block [[$load getInst] getMaster] "eco_scan_cell_$scan_cells"]
      set copy_net [odb::dbNet_create $block "eco_scan_net_$scan_cells"]
      [$copy findITerm A] connect $old_net
      [$copy findITerm Y] connect $copy_net
      foreach far $scan_loads {
        dict set changed_nets [[$far getNet] getName] [$far getNet]
        $far disconnect
        $far connect $copy_net
      }
      lappend new_insts $copy
      dict set changed_nets [$copy_net getName] $copy_net
      incr scan_cells
    }
    $load disconnect
    $load connect $net
    incr moved_loads
  }
  dict set changed_nets [$old_net getName] $old_net
}
puts "Patch: [llength $new_insts] cells added ($buffered buffers, $scan_cells for scan), $moved_loads loads of [expr { [llength $eco_substitutions] / 3 }] registers moved to new nets"

# ---------------------------------------------------------------------------
# New register: clock leaf, scan enable and scan chain
# ---------------------------------------------------------------------------

# Each new register takes the clock leaf, the scan enable net and the chain
# position of the nearest selector register whose scan output feeds the
# next flop's SI directly, and is stitched in right after it.
set room_cx [expr { ($room_x0 + $room_x1) / 2 }]
set room_cy [expr { ($room_y0 + $room_y1) / 2 }]
set inserted {}
foreach name $eco_registers {
  set register [find_inst $name]
  set best {}
  set best_distance {}
  foreach inst [$block getInsts] {
    if { ![string match pair_selector.* [$inst getName]] || ![[$inst getMaster] isSequential]
         || [lsearch -exact $new_insts $inst] >= 0 } {
      continue
    }
    set scan_out [[$inst findITerm QN] getNet]
    set next {}
    foreach load [$scan_out getITerms] {
      if { [[$load getMTerm] getName] eq "SI" } {
        lappend next $load
      }
    }
    if { [llength $next] != 1 } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { hypot($x - $room_cx, $y - $room_cy) }]
    if { $best eq "" || $distance < $best_distance } {
      set best          [list $inst [lindex $next 0]]
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    puts "Error: no selector register to stitch $name after"
    exit 1
  }
  lassign $best previous next_si
  set clock_net [[$previous findITerm CLK] getNet]
  [$register findITerm CLK] connect $clock_net
  [$register findITerm SE] connect [[$previous findITerm SE] getNet]
  [$register findITerm SI] connect [[$previous findITerm QN] getNet]
  $next_si disconnect
  $next_si connect [[$register findITerm QN] getNet]
  foreach net [list [[$previous findITerm QN] getNet] [[$register findITerm QN] getNet]] {
    dict set changed_nets [$net getName] $net
  }
  lappend inserted [list $name [$previous getName] [[$next_si getInst] getName]]
  puts "Register $name: clock [$clock_net getName], scan chain after [$previous getName], before [[$next_si getInst] getName]"
}

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------

# A new cell that drives cells of the base starts at the mean of those
# loads, so that its output wire stays short. Any other new cell starts at
# the mean of the base cells that it connects to, held inside the room.
# Every other cell is locked while the new ones are legalized.
foreach inst $new_insts {
  set xs {}
  set ys {}
  set load_xs {}
  set load_ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if { $peer ne $inst && [$peer isPlaced] } {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
        if { [$iterm isOutputSignal] } {
          lappend load_xs $x
          lappend load_ys $y
        }
      }
    }
  }
  if { [llength $load_xs] > 0 } {
    set x [expr { [tcl::mathop::+ {*}$load_xs] / [llength $load_xs] }]
    set y [expr { [tcl::mathop::+ {*}$load_ys] / [llength $load_ys] }]
  } else {
    set x $room_cx
    set y $room_cy
    if { [llength $xs] > 0 } {
      set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
      set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    }
    set x [expr { min(max($x, $room_x0), $room_x1 - [[$inst getMaster] getWidth]) }]
    set y [expr { min(max($y, $room_y0), $room_y1 - [[$inst getMaster] getHeight]) }]
  }
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Setup repair of the new cells
# The copied cells come in the sizes that synthesis chose against wire
# estimates, and they lengthen the selector loop. Every other cell is
# dont_touch here, so the repair sizes the new logic alone. Buffering would
# cut nets at dont_touch loads, which stops the tool (ODB-0370). The margin
# covers the step from placement estimates to global routes, which was
# 55 ps on a path through the new cells of an earlier patch.
estimate_parasitics -placement
puts "Selector loop with the new cells placed: [loop_slack]"
report_checks -path_delay max -corner ss -through [get_pins -of_objects [get_cells eco_*] -filter "direction == output"] \
  -format end -group_path_count 3
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [lmap inst $new_insts { $inst getName }]]
repair_timing -setup -setup_margin 60 -max_passes 100 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
unset_dont_touch [get_cells *]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set base_names {}
foreach inst $locked {
  dict set base_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] < 0 && ![dict exists $base_names [$inst getName]]
       && ![[$inst getMaster] isFiller] && [$inst getPlacementStatus] eq "PLACED" } {
    lappend new_insts $inst
  }
}
puts "Repair: [llength $new_insts] new cells after setup repair"

set moved 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  if { $x < $room_x0 || $x >= $room_x1 || $y < $room_y0 || $y >= $room_y1 } {
    incr moved
  }
}
puts "Placement: [llength $new_insts] new cells, [expr { [llength $new_insts] - $moved }] inside the room"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Nets whose pins changed lose their old wires and are routed again.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set changed_nets [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $changed_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "Routing: $rerouted nets lose their wires"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

estimate_parasitics -placement
puts "Selector loop after the ECO: [loop_slack]"
report_worst_slack -max -digits 1
report_checks -path_delay max -corner ss -through [get_pins -of_objects [get_cells eco_*] -filter "direction == output"] \
  -format end -group_path_count 3
# ---------------------------------------------------------------------------
# Scan chain report
# ---------------------------------------------------------------------------

# The base's report with each new register after its neighbour, so that the
# scan shift check compares the routed chains against what was intended.
set base_report [open $reports/base_scan_chains.txt]
set lines [split [string trimright [read $base_report] "\n"] "\n"]
close $base_report
set grown {}
foreach entry $inserted {
  lassign $entry name previous
  foreach line $lines {
    set fields [regexp -inline -all {\S+} $line]
    if { [llength $fields] == 3 && [lindex $fields 2] eq $previous } {
      lappend grown [list [lindex $fields 0] [lindex $fields 1] [string map {[ \\[ ] \\]} $name]]
    }
  }
}
if { [llength $grown] != [llength $inserted] } {
  puts "Error: new registers placed in [llength $grown] of [llength $inserted] chains of the report"
  exit 1
}
set report [open $reports/scan_chains.txt w]
foreach line $lines {
  set fields [regexp -inline -all {\S+} $line]
  if { [llength $fields] == 5 && [string is integer [lindex $fields 0]] } {
    set chain [lindex $fields 0]
    set length [lindex $fields 2]
    foreach entry $grown {
      if { [lindex $entry 0] == $chain } {
        incr length
      }
    }
    puts $report [format "%-6s %-8s %8d  %-48s %s" $chain [lindex $fields 1] $length [lindex $fields 3] [lindex $fields 4]]
  } elseif { [llength $fields] == 3 && [string is integer [lindex $fields 0]] && [string is integer [lindex $fields 1]] } {
    set chain    [lindex $fields 0]
    set position [lindex $fields 1]
    foreach entry $grown {
      if { [lindex $entry 0] == $chain && $position > [lindex $entry 1] } {
        incr position
      }
    }
    puts $report [format "%-6s %8d  %s" $chain $position [lindex $fields 2]]
    foreach entry $grown {
      if { [lindex $entry 0] == $chain && [lindex $fields 1] == [lindex $entry 1] } {
        puts $report [format "%-6s %8d  %s" $chain [expr { $position + 1 }] [lindex $entry 2]]
      }
    }
  } else {
    puts $report $line
  }
}
close $report

write_db $build/5_1_eco.odb

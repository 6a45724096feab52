# ===========================================================================
# place.tcl -- taps, global and detailed placement, reports
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] loop_reserve.tcl]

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

# Port registers
# Each lane's input registers are stacked under its write pins and its
# output registers under its read pins, on every other row from the south
# edge, and held there through global placement, so that the logic behind
# them comes to the pins.  The free rows between them take the inverters
# and buffers at the pins.
source $root/flow/port_lanes.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set strip  [expr { [$core yMin] + round(20.0 * $dbu) }]

set south_rows {}
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] < $strip } {
    lappend south_rows [list [[$row getBBox] yMin] $row]
  }
}
set south_rows [lsort -integer -index 0 $south_rows]

set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst isFixed] && [$box yMin] < $strip } {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear_of { box taken } {
  lassign $box x0 y0 x1 y1
  foreach other $taken {
    lassign $other ox0 oy0 ox1 oy1
    if { $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 } {
      return 0
    }
  }
  return 1
}

set port_registers {}
set lanes [port_lanes]
foreach entry $lanes {
  lassign $entry lane west east bits
  foreach byte {0 1} {
    set byte_bits [lrange $bits [expr { 8 * $byte }] [expr { 8 * $byte + 7 }]]
    set byte_west [expr { $west + $byte * ($east - $west) / 2 }]
    set centre    [expr { $byte_west + ($east - $west) / 4 }]
    set level     0
    foreach pair $byte_bits {
      set register [lindex $pair 1]
      set master   [$register getMaster]
      set width    [$master getWidth]
      set placed   0
      while { !$placed && $level < [llength $south_rows] } {
        set row    [lindex $south_rows $level 1]
        set site   [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        set y      [[$row getBBox] yMin]
        set x      [expr { $origin + round(($centre - $width / 2.0 - $origin) / $site) * $site }]
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
          set box [list [expr { $x + $shift * $site }] $y [expr { $x + $shift * $site + $width }] [expr { $y + [$master getHeight] }]]
          if { [clear_of $box $taken] } {
            $register setOrient [$row getOrient]
            $register setLocation [lindex $box 0] $y
            $register setPlacementStatus LOCKED
            lappend taken $box
            lappend port_registers $register
            set placed 1
            break
          }
        }
        incr level [expr { $placed ? 2 : 1 }]
      }
      if { !$placed } {
        puts "Error: no room under lane $lane for [$register getName]"
        exit 1
      }
    }
  }
}
puts "Port registers: [llength $port_registers] held under the pins of [llength $lanes] lanes"

# Global placement
set density 0.60
# Timing-driven placement runs repair_design while the scan inputs still
# share one tie net and scan_en one wire, where it stalls, so this first
# placement is routability-driven and only orders the chains and groups the
# enable tree by location.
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

# Timing-driven placement
# With the chains and the enable tree in place, the design is placed again
# from the start, timing- and routability-driven, so that the chains and
# the tree are placed with the logic and the selector loop is weighted.
global_placement \
  -timing_driven \
  -routability_driven \
  -density      $density \
  -pad_left     1 \
  -pad_right    1

# Repair and legalization may resize the port registers and move them
# locally.
foreach register $port_registers {
  $register setPlacementStatus PLACED
}

# ECO room
# The ECO adds or moves up to 300 cells in the selector. A blockage sized
# for them at 70% fill is kept beside the selector's registers from here to
# the ECO, which removes it. Taps and macros are fixed, so the blockage is
# placed where it holds none of them, at the spot within 20 um of the
# registers that global placement left emptiest, nearer spots winning ties.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set std_area  0.0
set std_count 0
set selector  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set std_area [expr { $std_area + double([$master getWidth]) * [$master getHeight] }]
    incr std_count
  }
  if { [string match pair_selector.* [$inst getName]] } {
    lappend selector $inst
  }
}
if { [llength $selector] == 0 } {
  puts "Error: no pair_selector registers to place the ECO room beside"
  exit 1
}
set eco_area   [expr { 300 * $std_area / $std_count / $dbu / $dbu / 0.7 }]
set eco_height [expr { ceil(sqrt($eco_area / 2) / 0.27) * 0.27 }]
set eco_width  [expr { ceil($eco_area / $eco_height / 0.054) * 0.054 }]
set selector_x [expr { [tcl::mathop::+ {*}[lmap inst $selector { expr { [[$inst getBBox] xMin] + [[$inst getBBox] xMax] } }]] / 2.0 / [llength $selector] / $dbu }]
set selector_y [expr { [tcl::mathop::+ {*}[lmap inst $selector { expr { [[$inst getBBox] yMin] + [[$inst getBBox] yMax] } }]] / 2.0 / [llength $selector] / $dbu }]

# Occupancy near the selector in bins of 1.08 um, with taps and macros,
# the latter grown by their halo, kept as boxes in microns
set reach 20.0
set bin   1.08
set fixed {}
array set occupancy {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0  [expr { [$box xMin] / double($dbu) }]
  set y0  [expr { [$box yMin] / double($dbu) }]
  set x1  [expr { [$box xMax] / double($dbu) }]
  set y1  [expr { [$box yMax] / double($dbu) }]
  if { $x1 < $selector_x - $reach - $eco_width - 2.16 || $x0 > $selector_x + $reach + $eco_width + 2.16
       || $y1 < $selector_y - $reach - $eco_height - 2.16 || $y0 > $selector_y + $reach + $eco_height + 2.16 } {
    continue
  }
  if { [[$inst getMaster] isBlock] } {
    lappend fixed [list [expr { $x0 - 2.16 }] [expr { $y0 - 2.16 }] [expr { $x1 + 2.16 }] [expr { $y1 + 2.16 }]]
  } elseif { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    lappend fixed [list $x0 $y0 $x1 $y1]
  } else {
    set key [expr { int(floor(($x0 + $x1) / 2 / $bin)) }],[expr { int(floor(($y0 + $y1) / 2 / $bin)) }]
    set occupancy($key) [expr { [info exists occupancy($key)] ? $occupancy($key) + ($x1 - $x0) * ($y1 - $y0) : ($x1 - $x0) * ($y1 - $y0) }]
  }
}

set best {}
for { set dx -$reach } { $dx <= $reach } { set dx [expr { $dx + 2.16 }] } {
  for { set dy -$reach } { $dy <= $reach } { set dy [expr { $dy + 2.16 }] } {
    set x0 [expr { [$core xMin] / double($dbu) + round(($selector_x + $dx - $eco_width / 2 - [$core xMin] / double($dbu)) / 0.054) * 0.054 }]
    set y0 [expr { [$core yMin] / double($dbu) + round(($selector_y + $dy - $eco_height / 2 - [$core yMin] / double($dbu)) / 0.27) * 0.27 }]
    set x1 [expr { $x0 + $eco_width }]
    set y1 [expr { $y0 + $eco_height }]
    if { $x0 * $dbu < [$core xMin] || $y0 * $dbu < [$core yMin] || $x1 * $dbu > [$core xMax] || $y1 * $dbu > [$core yMax] } {
      continue
    }
    set clear 1
    foreach box $fixed {
      lassign $box bx0 by0 bx1 by1
      if { $bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1 } {
        set clear 0
        break
      }
    }
    if { !$clear } {
      continue
    }
    set used 0.0
    for { set i [expr { int(floor($x0 / $bin)) }] } { $i <= int(floor($x1 / $bin)) } { incr i } {
      for { set j [expr { int(floor($y0 / $bin)) }] } { $j <= int(floor($y1 / $bin)) } { incr j } {
        if { [info exists occupancy($i,$j)] } {
          set used [expr { $used + $occupancy($i,$j) }]
        }
      }
    }
    set cost [expr { $used + 0.5 * hypot($dx, $dy) }]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $x0 $y0]
    }
  }
}
if { $best eq "" } {
  puts "Error: no room free of taps and macros within $reach um of the selector"
  exit 1
}
lassign $best eco_cost eco_x eco_y
create_blockage -region [list $eco_x $eco_y [expr { $eco_x + $eco_width }] [expr { $eco_y + $eco_height }]]
puts [format "ECO room: %.2f x %.2f um at (%.2f, %.2f), beside the selector at (%.2f, %.2f)" \
  $eco_width $eco_height $eco_x $eco_y $selector_x $selector_y]

estimate_parasitics -placement
report_design_area
write_db $build/3_1_place_gp.odb

# Electrical repair
repair_design -verbose
report_design_area

# Setup repair
# Repair aims 20 ps past zero to leave room for the clock tree.
estimate_parasitics -placement
tighten_loop
repair_timing -setup -setup_margin 20 -max_passes 200
release_loop

# Detailed placement
set_placement_padding -global -left 0 -right 0
detailed_placement
# Mirroring is made by a script in net order. optimize_mirroring takes nets
# of equal length in the order of their memory addresses, so its flips
# changed from run to run.
source $root/flow/mirror.tcl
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
report_port_distance $reports/port_distance.txt

# Worst paths with their depth in cells
proc path_summary { paths } {
  foreach path $paths {
    set start [get_property $path startpoint]
    set depth [expr { [llength [get_ports -quiet [get_full_name $start]]] ? 0 : -1 }]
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
set loop_paths [find_timing_paths -from [loop_registers] -to [loop_registers] -path_delay max \
  -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
puts "Selector loop, placement, reserve 150 ps"
path_summary $loop_paths

puts "Cells: [llength [get_cells *]]"
report_design_area

# Picture
exec klayout -b -rd def_file=$build/3_2_place.def -rd out_file=$build/3_2_place.png \
  -rd width=900 -rd height=760 -r $root/flow/picture.py

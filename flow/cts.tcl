# ===========================================================================
# cts.tcl -- clock trees, macro clock pins and reg_clk balance
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build/3_2_place.odb
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Macro clock pins off the tree
# The tree builder would give the twelve macros a tree of their own with
# its own insertion delay. They are taken off before the tree is built and
# hung on register leaves after it, so that macros and flops see one delay.
set macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ni {clk rclk wclk} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getName] ne "core_clk" } {
      puts "Error: macro [$inst getName] clock pin is not on core_clk"
      exit 1
    }
    $iterm disconnect
    lappend macro_clocks $iterm
  }
}
puts "Clock: [llength $macro_clocks] macro clock pins taken off core_clk"
if { [llength $macro_clocks] != 14 } {
  puts "Error: expected 14 macro clock pins, one on each cell macro and two on each link macro"
  exit 1
}

# Tree
# Clock buffers are LVT, which keeps the insertion delay near 350 ps at
# SS without spending the SLVT share. The wire estimate is M5's, set in
# the setup. Leaf clusters of 16 flops within 30 um keep the clock pin
# slew under sign-off's 60 ps at TT, which clusters of 24 within 40 um
# missed by 1.8 ps at one flop.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf                     BUFx12f_ASAP7_75t_L \
  -buf_list                     $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         16 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -repair_clock_nets
detailed_placement

source $root/flow/clock_latency.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stray sinks
# The builder hangs some flops straight on a branch net beside its leaf
# buffers (561 of them in release_05, most of them as late as their
# branch's other flops). Two kinds are strays. In route_02 two read port
# flops, 62 and 81 um from their branch buffer, had 91 ps of clock slew at
# TT. In release_05 one write port hold register (hold_bits[88] of
# slice 1), 60 ps before its branch's mean by the estimate, sat on the
# level above its gate's leaves and was the earliest core_clk sink. A
# flop on a net that also drives clock buffers gets a leaf buffer of its
# own beside it when it lies more than 40 um from the net's driver or
# comes more than 25 ps before the mean of the flops below the same clock
# gate (or of the free flops of its clock) at SS.
set branch_of_flop {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    foreach pin [flops_below [[$inst findITerm GCLK] getNet]] {
      dict set branch_of_flop [get_full_name $pin] [$inst getName]
    }
  }
}
set branch_pins {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [sta::find_pin [$inst getName]/CLK]
  set branch free
  if { [dict exists $branch_of_flop [get_full_name $pin]] } {
    set branch [dict get $branch_of_flop [get_full_name $pin]]
  }
  dict lappend branch_pins $branch $pin
}
set branch_mean {}
dict for {branch pins} $branch_pins {
  foreach clock {core_clk reg_clk} {
    set mean [mean_latency $pins $clock ss]
    if { $mean ne "" } {
      dict set branch_mean "$branch $clock" $mean
    }
  }
}

set candidates {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set flops {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    lassign [$iterm getAvgXY] found x y
    set distance [expr { (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) }]
    if { [string match BUF* $master] || [string match INV* $master] } {
      incr buffers
    } elseif { [string match SDFH* $master] } {
      lappend flops [list $iterm $distance]
    }
  }
  if { $buffers > 0 } {
    lappend candidates {*}$flops
  }
}
set strays {}
foreach candidate $candidates {
  lassign $candidate iterm distance
  set pin [sta::find_pin [[$iterm getInst] getName]/CLK]
  set branch free
  if { [dict exists $branch_of_flop [get_full_name $pin]] } {
    set branch [dict get $branch_of_flop [get_full_name $pin]]
  }
  set early 0.0
  foreach clock {core_clk reg_clk} {
    set latency [mean_latency [list $pin] $clock ss]
    if { $latency ne "" && [dict exists $branch_mean "$branch $clock"] } {
      set early [expr { [dict get $branch_mean "$branch $clock"] - $latency }]
      break
    }
  }
  if { $distance > 40.0 || $early > 25.0 } {
    lappend strays $iterm
    puts [format "Clock: stray %s, %.1f um from its driver, %.1f ps before its branch's mean" \
      [[$iterm getInst] getName] $distance $early]
  }
}
puts "Clock: [llength $candidates] flops on nets that also drive clock buffers"
set count 0
foreach iterm $strays {
  lassign [$iterm getAvgXY] found x y
  insert_buffer \
    -buffer_cell BUFx4_ASAP7_75t_L \
    -load_pins   [get_pins [[$iterm getInst] getName]/CLK] \
    -location    [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name clock_stray_$count \
    -net_name    clock_stray_net_$count
  incr count
}
puts "Clock: [llength $strays] stray flops given a leaf buffer"
detailed_placement
estimate_parasitics -placement

# Clock gate sizes
# The wrapper's gates are ICGx1, whose delay climbs steeply with load. The
# write port's hold gates stand 55 um from the root buffer of their branch
# and drove 12 fF at 103 ps and 182 ps of slew at SS, so their registers
# came 60 ps after the free flops, and global route's heavier wire made
# those branches later still than extraction did. Each gate steps up in
# drive, keeping its threshold, until its output slew at SS is within the
# aim below.
set gate_slew_aim 60.0

proc gate_figures { inst } {
  set name   [$inst getName]
  set input  [sta::find_pin $name/CLK]
  set output [sta::find_pin $name/GCLK]
  set load   [expr { [[$output net] capacitance [sta::find_scene ss] max] * 1e15 }]
  set figures [list $load]
  foreach corner {ss ff} {
    lappend figures [expr { [mean_latency [list $output] core_clk $corner] - [mean_latency [list $input] core_clk $corner] }]
  }
  lappend figures [get_property $output slew_max]
  return $figures
}

puts [format "Clock: %-40s %9s %13s %17s %17s %17s" gate "load fF" size "delay SS ps" "delay FF ps" "slew ps"]
foreach inst [$block getInsts] {
  if { ![regexp {^ICGx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size threshold] } {
    continue
  }
  set first_size $size
  lassign [gate_figures $inst] load delay_ss delay_ff slew
  set before [list $delay_ss $delay_ff $slew]
  while { $slew > $gate_slew_aim && $size < 5 } {
    incr size
    replace_cell [get_cells [$inst getName]] ICGx${size}_ASAP7_75t_$threshold
    lassign [gate_figures $inst] load delay_ss delay_ff slew
  }
  puts [format "Clock: %-40s %9.1f  ICGx%s to ICGx%s  %7.1f to %5.1f  %7.1f to %5.1f  %7.1f to %5.1f" \
    [$inst getName] $load $first_size $size [lindex $before 0] $delay_ss [lindex $before 1] $delay_ff [lindex $before 2] $slew]
}
detailed_placement
estimate_parasitics -placement

# Tree nets
# A leaf drives flops. It is free when no clock gate stands above it.
proc clock_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [$net getName] in {core_clk reg_clk} } {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return gated
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set free_leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      incr flops
    }
  }
  if { $flops > 0 && [clock_source $net] eq "core_clk" } {
    lappend free_leaves $net
  }
}
puts "Clock: [llength $free_leaves] free core_clk leaves"
if { [llength $free_leaves] == 0 } {
  puts "Error: no free core_clk leaf"
  exit 1
}
set free_flops {}
foreach net $free_leaves {
  lappend free_flops {*}[flops_below $net]
}
set free_mean [mean_latency $free_flops core_clk ss]
puts [format "Clock: mean latency of the free core_clk flops %.1f ps" $free_mean]

# Gated branches
# The ten clock gates drive the byte lanes' port registers from a shallow
# tree of their own. Buffers ahead of each gate bring its flops to the
# free flops' mean.
#
# The placement estimate overstates the gated branches more than the free
# tree. In release_04 the eight gates that were not load bound came out
# 33 to 43 ps earlier extracted than estimated, against 16 ps for the free
# flops, so their flops were the earliest sinks (read_port r3 slice 0 at
# 288 ps against a free mean of 326 ps at SS). The gated flops are
# therefore aimed 23 ps above the free mean here, but only behind the
# write port's hold gates, whose flops launch the paths that missed hold
# on extraction (to the cell macros' write data and the read port's
# select). The other gates' flops capture from the crossbar's inputs and
# from free flops, and aimed late they drew hold buffers onto those
# paths: 1,986 of the 2,699 hold buffers of the tree's repair in
# release_05 served the crossbar's inputs into the input gates' flops
# (scripts/hold_buffers.tcl). They are aimed at the free mean.
set gated_offset 23.0
puts [format "Clock: hold gates' flops aimed at %.1f ps, the other gates' at %.1f ps" \
  [expr { $free_mean + $gated_offset }] $free_mean]
set step 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  if { [string match *hold_gate* [$inst getName]] } {
    set gated_target [expr { $free_mean + $gated_offset }]
  } else {
    set gated_target $free_mean
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set flops [flops_below $gated_net]
  set mean [mean_latency $flops core_clk ss]
  set added 0
  while { $gated_target - $mean > 12.0 && $added < 12 } {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    insert_buffer \
      -buffer_cell BUFx4_ASAP7_75t_L \
      -load_pins   [get_pins [$inst getName]/CLK] \
      -location    [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clock_gate_balance_$step \
      -net_name    clock_gate_balance_net_$step
    incr step
    incr added
    estimate_parasitics -placement
    set mean [mean_latency $flops core_clk ss]
  }
  puts [format "Clock: %-40s %4d flops, %2d buffers, mean %.1f ps" [$inst getName] [llength $flops] $added $mean]
}
detailed_placement

# Macro clock pins
# Each macro gets a buffer beside its clock pins, which keeps their slew
# low, fed through a repeater from a tree net. The repeater starts at the
# net above the leaf nearest to the macro, placed at that net's pin that
# lies nearest, and moves up one level while the macro comes out more than
# 12 ps after its target, since the long wire to a macro adds delay that
# the flops do not see. Delay buffers ahead of the repeater raise a macro
# that comes out more than 12 ps early.
#
# Each macro's clock takes a path of its own from its source net: the
# repeater stands at the source net's driver, a second repeater halfway
# to the macro clock buffer, and that buffer beside the pin, legalized
# before any estimate. In release_02 the repeaters stood on far pins of
# the register root's net, which then spanned 170 um with eleven pins,
# and its wire delays, which do not speed up at FF as the tree's cells
# do, put overflow slice 1 36.5 ps late at SS and 68.6 ps late at FF.
# The overflow macros' clock pins face corridors without rows, so their
# buffer lands about 44 um from the pin. The climb is judged on the mean
# of the SS and FF offsets, so that a macro with more wire than the
# registers sits as far inside the window at one corner as at the other.
# A repeater never climbs onto the delay chain that the builder puts
# above the register root (its delaybuf_ cells), whose every stage the
# registers see (attempt 1 in release_02 made them 44 ps later).
#
# The target leads the free flops by 25 ps. Every macro input needs 50 ps
# of hold, while the read side had 264 ps of setup slack and the write
# side 56 ps at its worst (overflow address) in route_02, so an early
# macro clock trades read slack for hold on the write side.
set macro_lead 25.0
proc nearest_pin { net x y } {
  set best {}
  set best_distance 1e18
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr { abs($pin_x - $x) + abs($pin_y - $y) }]
    if { $distance < $best_distance } {
      set best [list $pin_x $pin_y]
      set best_distance $distance
    }
  }
  return $best
}

proc parent_net { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  set input [[$driver getInst] findITerm A]
  if { $input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getName] in {core_clk reg_clk} } {
    return ""
  }
  return [$input getNet]
}

# Output pin of a net's driver, where a macro's repeater stands
proc driver_pin { net } {
  lassign [[$net getFirstOutput] getAvgXY] found x y
  return [list $x $y]
}

# Offset of a macro clock pin from its target at SS and FF, in ps
proc macro_offsets { clock_pin target_ss target_ff } {
  return [list [expr { [mean_latency [list $clock_pin] core_clk ss] - $target_ss }] \
               [expr { [mean_latency [list $clock_pin] core_clk ff] - $target_ff }]]
}

# Row site for a midway repeater
# The midpoint of a macro's clock path often lies on another macro or in
# a corridor without rows, and the legalizer then put the repeater at the
# nearest free corner. In release_04 eight of the twelve paths were split
# unevenly, the worst 95 and 145 um. The site is chosen here from the
# rows, which are cut at the macros' halos, and the placement blockages:
# in each row the point that keeps the longer half of the path shortest,
# then the best row.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set blocked_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc midway_site { width x0 y0 x1 y1 } {
  global row_spans blocked_boxes
  set best {}
  set best_cost 1e18
  set half_x [expr { $width / 2 }]
  foreach span $row_spans {
    lassign $span row_x0 row_y0 row_x1 row_y1 orient
    set y [expr { ($row_y0 + $row_y1) / 2 }]
    set dy0 [expr { abs($y - $y0) }]
    set dy1 [expr { abs($y - $y1) }]
    # Where the two halves are equal on this row, if anywhere
    set candidates [list [expr { ($x0 + $x1) / 2 }] $x0 $x1]
    foreach sign0 {-1 1} {
      foreach sign1 {-1 1} {
        if { $sign0 != $sign1 } {
          lappend candidates [expr { ($x0 * $sign0 - $x1 * $sign1 + $dy1 - $dy0) / double($sign0 - $sign1) }]
        }
      }
    }
    foreach x $candidates {
      set x [expr { round(max($row_x0 + $half_x, min($row_x1 - $half_x, $x))) }]
      set first  [expr { abs($x - $x0) + $dy0 }]
      set second [expr { abs($x - $x1) + $dy1 }]
      set cost   [expr { max($first, $second) }]
      if { $cost >= $best_cost } {
        continue
      }
      set free 1
      foreach box $blocked_boxes {
        lassign $box bx0 by0 bx1 by1
        if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } {
          set free 0
          break
        }
      }
      if { $free } {
        set best [list [expr { $x - $half_x }] $row_y0 $orient]
        set best_cost $cost
      }
    }
  }
  return $best
}

# The repeater at the source net's driver and the midway repeater at the
# row site that splits the rest of the way to the buffer most evenly.
# Only the new cells are illegal, so only they move in the legalization.
proc place_repeaters { repeater midway source buffer_x buffer_y } {
  lassign [driver_pin $source] x y
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  lassign [midway_site [[$midway getMaster] getWidth] $x $y $buffer_x $buffer_y] site_x site_y orient
  $midway setOrient $orient
  $midway setLocation $site_x $site_y
  $midway setPlacementStatus PLACED
  detailed_placement
}

set macro_groups {}
foreach iterm $macro_clocks {
  dict lappend macro_groups [[$iterm getInst] getName] $iterm
}
set core_mean [mean_latency $free_flops core_clk ss]
set macro_target [expr { $core_mean - $macro_lead }]
set macro_target_ff [expr { [mean_latency $free_flops core_clk ff] - $macro_lead }]
set index 0
dict for {name iterms} $macro_groups {
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  set leaf ""
  set leaf_distance 1e18
  foreach candidate $free_leaves {
    lassign [[$candidate getFirstOutput] getAvgXY] found x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $leaf_distance } {
      set leaf $candidate
      set leaf_distance $distance
    }
  }
  set source [parent_net $leaf]

  set repeater [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] macro_clock_repeater_$index]
  set link     [odb::dbNet_create $block macro_clock_link_$index]
  set buffer   [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] macro_clock_buffer_$index]
  set net      [odb::dbNet_create $block macro_clock_net_$index]
  $link setSigType CLOCK
  $net setSigType CLOCK
  [$repeater findITerm A] connect $source
  [$repeater findITerm Y] connect $link
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }

  # The buffer beside the pin, legalized first, since the repeaters'
  # places follow from its legal place.
  set offset [expr { [[$block findInst $name] getOrient] in {MY R180} ? 2.5 : -2.5 }]
  $buffer setLocation [expr { int($pin_x + $offset * $dbu) }] $pin_y
  $buffer setPlacementStatus PLACED
  lassign [nearest_pin $source $pin_x $pin_y] x y
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  detailed_placement
  lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
  set buffer_distance [expr { (abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)) / double($dbu) }]
  set midway  [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] macro_clock_midway_$index]
  set mid_net [odb::dbNet_create $block macro_clock_midway_net_$index]
  $mid_net setSigType CLOCK
  [$buffer findITerm A] disconnect
  [$midway findITerm A] connect $link
  [$midway findITerm Y] connect $mid_net
  [$buffer findITerm A] connect $mid_net
  place_repeaters $repeater $midway $source $buffer_x $buffer_y

  estimate_parasitics -placement
  set clock_pin [sta::find_pin $name/[[[lindex $iterms 0] getMTerm] getName]]
  lassign [macro_offsets $clock_pin $macro_target $macro_target_ff] late_ss late_ff
  set moves 0
  while { ($late_ss + $late_ff) / 2.0 > 12.0 && $moves < 5 } {
    set above [parent_net $source]
    if { $above eq "" || [string match delaybuf_* [[[$above getFirstOutput] getInst] getName]] } {
      break
    }
    set source $above
    [$repeater findITerm A] disconnect
    [$repeater findITerm A] connect $source
    place_repeaters $repeater $midway $source $buffer_x $buffer_y
    incr moves
    estimate_parasitics -placement
    lassign [macro_offsets $clock_pin $macro_target $macro_target_ff] late_ss late_ff
  }
  set latency [mean_latency [list $clock_pin] core_clk ss]
  set delays 0
  while { $macro_target - $latency > 12.0 && $delays < 8 } {
    lassign [[$repeater findITerm A] getAvgXY] found x y
    insert_buffer \
      -buffer_cell BUFx4_ASAP7_75t_L \
      -load_pins   [get_pins [$repeater getName]/A] \
      -location    [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name [$repeater getName]_delay_$delays \
      -net_name    [$repeater getName]_delay_net_$delays
    incr delays
    estimate_parasitics -placement
    set latency [mean_latency [list $clock_pin] core_clk ss]
  }
  lassign [macro_offsets $clock_pin $macro_target $macro_target_ff] late_ss late_ff
  lassign [[$repeater findITerm Y] getAvgXY] found x0 y0
  lassign [[$midway findITerm A] getAvgXY] found x1 y1
  lassign [[$midway findITerm Y] getAvgXY] found x2 y2
  set first_half  [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) }]
  set second_half [expr { (abs($buffer_x - $x2) + abs($buffer_y - $y2)) / double($dbu) }]
  puts [format "Clock: %-48s from %-32s %d levels up, %d delay buffers, buffer %.1f um from the pin, midway at (%.1f, %.1f) splitting %.1f and %.1f um, %.1f ps against a target of %.1f ps (%+.1f at SS, %+.1f at FF)" \
    $name [$source getName] $moves $delays $buffer_distance [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }] \
    $first_half $second_half $latency $macro_target $late_ss $late_ff]
  incr index
}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reg_clk balance
# The register clock has a few hundred sinks and so a shallower tree than
# core_clk. Buffers at its root make up the difference in mean register
# latency at SS, so that paths between the clocks see little skew.
#
# The placement estimate overstates the deep core_clk tree more than the
# shallow reg_clk chain. In route_02 it read core_clk 374.6 and reg_clk
# 376.8 ps, and extraction 333.7 and 363.6 ps, so reg_clk is aimed 27.7 ps
# below core_clk here. The clock report checks the result on every build.
set reg_offset   27.7
set core_latency [mean_clock_arrival core_clk ss]
set reg_latency  [mean_clock_arrival reg_clk ss]
set reg_target   [expr { $core_latency - $reg_offset }]
puts [format "Clock: mean register latency core_clk %.1f ps, reg_clk %.1f ps, reg_clk target %.1f ps" \
  $core_latency $reg_latency $reg_target]

set root_x 0
set root_y 0
foreach bterm [[$block findNet reg_clk] getBTerms] {
  lassign [$bterm getFirstPinLocation] found root_x root_y
}
# Each buffer adds about 25 ps, so the first estimate places all but the
# last one or two at once, and the last goes in only if it brings the
# mean nearer to the target.
set added 0
while { $reg_target - $reg_latency > 12.5 && $added < 12 } {
  set count [expr { max(1, int(($reg_target - $reg_latency) / 25.0) - 1) }]
  for { set step 0 } { $step < $count } { incr step } {
    insert_buffer \
      -buffer_cell BUFx4_ASAP7_75t_L \
      -net         [get_nets reg_clk] \
      -location    [list [expr { $root_x / double($dbu) }] [expr { $root_y / double($dbu) + 3.0 + $added }]] \
      -buffer_name reg_clk_balance_$added \
      -net_name    reg_clk_balance_net_$added
    incr added
  }
  estimate_parasitics -placement
  set reg_latency [mean_clock_arrival reg_clk ss]
  puts [format "Clock: %d balance buffers, reg_clk mean latency %.1f ps" $added $reg_latency]
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

write_db $build/4_1_cts.odb

# ===========================================================================
# port_lanes.tcl -- byte-lane port registers under their pins
# ===========================================================================

# Register behind a port
# An input bit is followed forward and an output bit backward through
# buffers and inverters to the first flop.
proc port_register { bterm } {
  set net [$bterm getNet]
  set output [expr { [$bterm getIoType] eq "OUTPUT" }]
  for { set depth 0 } { $depth < 6 && $net ne "NULL" } { incr depth } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { $output != [$iterm isOutputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(DFF|SDF)} $master] } {
        return $inst
      }
      if { ![regexp {^(BUF|INV|HB)} $master] } {
        continue
      }
      foreach other [$inst getITerms] {
        if { [$other getSigType] eq "SIGNAL" && [$other isOutputSignal] != $output } {
          set next [$other getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Lanes
# Lane l holds wr_data and rd_data bits 8l to 8l+7, write byte west of the
# read byte.  Each entry is the lane's west and east pin edge in database
# units and its bits as {bterm register} pairs, write bits first.
proc port_lanes { } {
  set block [ord::get_db_block]
  set lanes {}
  for { set lane 0 } { [$block findBTerm "wr_data\[[expr { 8 * $lane }]\]"] ne "NULL" } { incr lane } {
    set west  ""
    set east  ""
    set bits  {}
    foreach bus {wr_data rd_data} {
      for { set bit [expr { 8 * $lane }] } { $bit < 8 * $lane + 8 } { incr bit } {
        set bterm [$block findBTerm "$bus\[$bit\]"]
        if { $bterm eq "NULL" } {
          puts "Error: port $bus\[$bit\] not found"
          exit 1
        }
        set register [port_register $bterm]
        if { $register eq "" } {
          puts "Error: no register behind $bus\[$bit\]"
          exit 1
        }
        set box [$bterm getBBox]
        if { $west eq "" || [$box xMin] < $west } {
          set west [$box xMin]
        }
        if { $east eq "" || [$box xMax] > $east } {
          set east [$box xMax]
        }
        lappend bits [list $bterm $register]
      }
    }
    lappend lanes [list $lane $west $east $bits]
  }
  return $lanes
}

# Pin to register distance
# Manhattan distance from the centre of each pin to the centre of its
# register, per lane, into a report file, with the worst lane in the log.
proc report_port_distance { file_name } {
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $file_name w]
  puts $channel [format "%-6s %9s %10s %10s" lane registers "max (um)" "mean (um)"]
  set worst_max  0.0
  set worst_lane ""
  set total      0.0
  set count      0
  foreach entry [port_lanes] {
    lassign $entry lane west east bits
    set lane_max 0.0
    set lane_sum 0.0
    foreach pair $bits {
      lassign $pair bterm register
      set pin [$bterm getBBox]
      set box [$register getBBox]
      set distance [expr { (abs(([$pin xMin] + [$pin xMax]) - ([$box xMin] + [$box xMax]))
                          + abs(([$pin yMin] + [$pin yMax]) - ([$box yMin] + [$box yMax]))) / 2.0 / $dbu }]
      set lane_max [expr { max($lane_max, $distance) }]
      set lane_sum [expr { $lane_sum + $distance }]
    }
    puts $channel [format "%-6d %9d %10.1f %10.1f" $lane [llength $bits] $lane_max [expr { $lane_sum / [llength $bits] }]]
    if { $lane_max > $worst_max } {
      set worst_max  $lane_max
      set worst_lane $lane
    }
    set total [expr { $total + $lane_sum }]
    incr count [llength $bits]
  }
  close $channel
  puts [format "Port registers: %d, mean %.1f um from their pins, worst lane %s at %.1f um (%s)" \
    $count [expr { $total / $count }] $worst_lane $worst_max $file_name]
}

# ===========================================================================
# mirror.tcl -- cell mirroring for wire length, in net order
# ===========================================================================

# The greedy pass of optimize_mirroring, with nets of equal length taken in
# net id order
set block [ord::get_db_block]

# Net boxes, longest first
# Supply and special nets and nets of more than 100 pins are left out, as
# the command leaves them.
set order {}
array set nets  {}
array set boxes {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100 } {
    continue
  }
  set id  [$net getId]
  set box [$net getTermBBox]
  set nets($id)  $net
  set boxes($id) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend order [list $id [expr { [$box dx] + [$box dy] }]]
}
set order [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $order]]

# Candidates
# A movable core cell with a pin on the edge of one of its net boxes
set candidates {}
array set seen {}
foreach entry $order {
  set id [lindex $entry 0]
  lassign $boxes($id) x0 y0 x1 y1
  foreach iterm [$nets($id) getITerms] {
    set inst [$iterm getInst]
    if { ![$inst isCore] || [$inst isFixed] || [info exists seen([$inst getId])] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $found && ($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1) } {
      set seen([$inst getId]) 1
      lappend candidates $inst
    }
  }
}

# Mirroring
# A cell is mirrored about its vertical axis and kept so unless the boxes
# of its nets grow.
proc box_length { ids } {
  global boxes
  set length 0
  foreach id $ids {
    if { [info exists boxes($id)] } {
      lassign $boxes($id) x0 y0 x1 y1
      incr length [expr { $x1 - $x0 + $y1 - $y0 }]
    }
  }
  return $length
}

array set mirror_y {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}
set total_before [box_length [array names boxes]]
set mirrored 0
foreach inst $candidates {
  set ids {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend ids [$net getId]
    }
  }
  set before [box_length $ids]
  set saved  {}
  foreach id $ids {
    if { [info exists boxes($id)] } {
      lappend saved $id $boxes($id)
    }
  }
  set orient [$inst getOrient]
  $inst setLocationOrient $mirror_y($orient)
  foreach id $ids {
    if { [info exists boxes($id)] } {
      set box [$nets($id) getTermBBox]
      set boxes($id) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { [box_length $ids] > $before } {
    $inst setLocationOrient $orient
    array set boxes $saved
  } else {
    incr mirrored
  }
}
puts [format "Mirroring: %d of %d candidates mirrored, net boxes %.1f um to %.1f um" $mirrored \
  [llength $candidates] [expr { $total_before / double([$block getDbUnitsPerMicron]) }] \
  [expr { [box_length [array names boxes]] / double([$block getDbUnitsPerMicron]) }]]

# ===========================================================================
# scan_enable.tcl -- buffer tree of the scan enable
# ===========================================================================

# scan_en reaches every scan flop and clock gate, about 9,000 pins. Left as
# one net, its placement estimate stalls the Elmore reduction inside
# repair_design for over half an hour, so it gets a tree by location here,
# after the chains are stitched and before any repair.

set leaf_limit   24
set branch_limit 16
set leaf_cell    BUFx4_ASAP7_75t_R
set branch_cell  BUFx8_ASAP7_75t_R
set root_cell    BUFx12f_ASAP7_75t_R

# Pins with the centre of their instance, in microns
proc enable_loads { net } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    lappend loads [list $pin $x $y]
  }
  return $loads
}

# Recursive halving across the wider spread
proc bisect { loads limit } {
  if { [llength $loads] <= $limit } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set spread_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set spread_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $spread_x >= $spread_y ? 1 : 2 }]
  set sorted [lsort -real -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [bisect [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [bisect [lrange $sorted $half end] $limit]]
}

proc buffer_groups { net limit cell prefix } {
  set count 0
  foreach group [bisect [enable_loads $net] $limit] {
    set x [expr { [tcl::mathfunc::sum {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
    set y [expr { [tcl::mathfunc::sum {*}[lmap load $group { lindex $load 2 }]] / [llength $group] }]
    insert_buffer -buffer_cell $cell -net $net \
      -load_pins [lmap load $group { lindex $load 0 }] \
      -location [list $x $y] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }
  return $count
}

proc tcl::mathfunc::sum { args } {
  set total 0.0
  foreach value $args {
    set total [expr { $total + $value }]
  }
  return $total
}

set enable [get_nets scan_en]
set loads  [llength [get_pins -of_objects $enable -filter "direction == input"]]
set leaves [buffer_groups $enable $leaf_limit $leaf_cell scan_en_leaf]
set branches [buffer_groups $enable $branch_limit $branch_cell scan_en_branch]
buffer_groups $enable $branch_limit $root_cell scan_en_root
puts "Scan enable: $loads loads, $leaves leaf and $branches branch buffers"

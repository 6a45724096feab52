# ===========================================================================
# eco_repair_route.tcl -- repair edits, incremental route and fill
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build/5_2_eco.odb

set block    [ord::get_db_block]
set reports  $build/reports
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $reports

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst eq "NULL" } {
    set inst [[ord::get_db_block] findInst $name]
  }
  if { $inst eq "NULL" } {
    puts "Error: no instance $name"
    exit 1
  }
  return $inst
}

# Cell count and output
# The ECO may add or move at most 300 cells against the base; the count is
# made whether or not delay cells were placed.
proc count_and_write { } {
  global build
  set block [ord::get_db_block]
  source [file join $::flow_dir eco_count.tcl]
  lassign [eco_changes $build/0_base.odb] added moved resized
  puts "Cells: [llength $added] added, [llength $moved] moved, [llength $resized] resized against the base"
  foreach {kind names} [list added $added moved $moved resized $resized] {
    foreach name $names {
      puts "  $kind $name [[[$block findInst $name] getMaster] getName]"
    }
  }
  if { [llength $added] + [llength $moved] > 300 } {
    puts "Error: [expr { [llength $added] + [llength $moved] }] cells added or moved, against 300"
    exit 1
  }
  write_db      $build/6_final.odb
  write_def     $build/6_final.def
  write_verilog $build/6_final.v
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

set handle [open $build/5_3_eco_repair.txt]
set swaps  {}
set delays {}
foreach line [split [read $handle] "\n"] {
  switch [lindex $line 0] {
    ""    { }
    swap  { lappend swaps [lrange $line 1 end] }
    delay { lappend delays [lrange $line 1 end] }
    default {
      puts "Error: unknown repair edit: $line"
      exit 1
    }
  }
}
close $handle

# A threshold twin keeps the footprint and pins, so its wires stay.
foreach swap $swaps {
  lassign $swap name master
  [find_inst $name] swapMaster [[ord::get_db] findMaster $master]
}
puts "Edits: [llength $swaps] threshold swaps, [llength $delays] delay cells"

# Swaps alone keep every wire, which saves a detailed route of the whole
# block.
if { [llength $delays] == 0 } {
  count_and_write
  exit
}

remove_fillers
global_route -start_incremental

set new_insts {}
set new_nets  {}
foreach delay $delays {
  lassign $delay pin_name master x y
  set pin [sta::find_pin $pin_name]
  if { $pin eq "NULL" || $pin eq "" } {
    puts "Error: no pin $pin_name"
    exit 1
  }
  dict set new_nets [[[find_inst [get_full_name [get_cells -of_objects $pin]]] findITerm \
    [get_property $pin lib_pin_name]] getNet] 1
  insert_buffer -buffer_cell $master -load_pins $pin -location [list $x $y] \
    -buffer_name eco_hold_ -net_name eco_hold_net_
  set delay_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
    -filter "direction == output"]]
  lappend new_insts [find_inst [get_full_name $delay_inst]]
  puts "Delay cell [get_full_name $delay_inst] $master before $pin_name"
}

# Placement of the delay cells
# Every other cell is locked, so that the legalizer moves the new cells
# alone.
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Both nets of each delay cell lose their old wires and are routed again.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set new_nets $net 1
    }
  }
}
dict for {net flag} $new_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Routing: [dict size $new_nets] nets lose their wires"
global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route \
  -output_drc $reports/eco_repair_drc.rpt \
  -or_seed    42 \
  -verbose    1

# ---------------------------------------------------------------------------
# Fill and final views
# ---------------------------------------------------------------------------

set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

count_and_write

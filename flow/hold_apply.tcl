# ===========================================================================
# hold_apply.tcl -- routed repair edits onto the routed database
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build/5_2_route.odb

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Edits written by flow/hold_eco.tcl: threshold swaps, then delay cells
set count  0
set delays {}
set swaps [open $build/5_3_swaps.tcl]
foreach line [split [read $swaps] "\n"] {
  if { [string trim $line] eq "" } {
    continue
  }
  switch [lindex $line 0] {
    replace_cell {
      lassign $line command name master
      set inst [find_inst $name]
      if { $inst eq "NULL" } {
        puts "Error: cannot apply swap: $line"
        exit 1
      }
      # A swapped cell keeps its footprint and pins, so its wires stay.
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr count
    }
    insert_delay {
      lappend delays [lrange $line 1 end]
    }
    default {
      puts "Error: unknown routed repair edit: $line"
      exit 1
    }
  }
}
close $swaps
puts "Swaps: $count cells given another threshold"
puts "Delay cells: [llength $delays] to insert"

# Swaps alone keep every wire, which saves a detailed route of the block.
if { [llength $delays] == 0 } {
  write_db $build/5_3_hold.odb
  exit
}

# Delay cells
# Each goes in front of its endpoint pin, is placed by the legalizer with
# every other cell locked, and its two nets lose their wires and are
# routed again; the detailed router keeps the rest of the block's wires
# where they are legal.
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
  insert_buffer -buffer_cell $master -load_pins $pin -location [list $x $y] \
    -buffer_name hold_delay_ -net_name hold_delay_net_
  set delay_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
    -filter "direction == output"]]
  set db_inst [find_inst [get_full_name $delay_inst]]
  if { $db_inst eq "NULL" } {
    puts "Error: no database instance for the delay cell before $pin_name"
    exit 1
  }
  lappend new_insts $db_inst
  puts "Delay cell [get_full_name $delay_inst] $master before $pin_name"
}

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
global_route -end_incremental -congestion_report_file $reports/5_3_hold_congestion.rpt

# The seed and thread count are fixed, as in the detailed route.
detailed_route \
  -output_drc $reports/5_3_hold_drc.rpt \
  -or_seed    42 \
  -verbose    1
global_connect
check_supplies

write_db $build/5_3_hold.odb

# ===========================================================================
# hold_apply.tcl -- threshold swaps onto the routed database
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build/5_2_route.odb

# A swapped cell keeps its footprint and pins, so its wires stay as they are.
set count 0
set swaps [open $build/5_3_swaps.tcl]
foreach line [split [read $swaps] "\n"] {
  if { [string trim $line] eq "" } {
    continue
  }
  lassign $line command name master
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $command ne "replace_cell" || $inst eq "NULL" } {
    puts "Error: cannot apply swap: $line"
    exit 1
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr count
}
close $swaps
puts "Swaps: $count cells given another threshold"

write_db $build/5_3_hold.odb

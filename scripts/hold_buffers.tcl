# ===========================================================================
# hold_buffers.tcl -- hold buffers counted by the clock branches of the
# hold paths they serve
# ===========================================================================
# Run as: openroad -no_init -exit scripts/hold_buffers.tcl with HOLD_DB set
# to a database after a hold repair. A hold buffer is a cell whose name
# starts with "hold" (the repair's own naming). For each one, the worst
# hold path at FF through its output, on the placement estimate in the
# function mode with the scan enable free (as the flow repairs), gives a
# start and an end, each put in its class: "port", "macro", the clock gate
# above a register's clock pin, or "free" for a register with no gate
# above it. Buffers are counted by start and end class. It judges
# nothing.

source [file join [file dirname [info script]] .. flow setup.tcl]

proc fail { message } {
  puts "Error: $message"
  puts "HOLD BUFFERS FAIL"
  exit 1
}

if { ![info exists ::env(HOLD_DB)] || ![file exists $::env(HOLD_DB)] } {
  fail "HOLD_DB is not set or names no file"
}
load_design $::env(HOLD_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
estimate_parasitics -placement
source [file join [file dirname [info script]] .. flow sdc_loads.tcl]
read_constraints $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Clock branch of a register: the clock gate found walking up from its
# clock pin through buffers, or free at a clock root.
proc clock_branch { inst } {
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    return unknown
  }
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [$net getName] in {core_clk reg_clk} } {
      return "free_[$net getName]"
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return unknown
    }
    set driver_inst [$driver getInst]
    if { [string match ICG* [[$driver_inst getMaster] getName]] } {
      return [$driver_inst getName]
    }
    set input [$driver_inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return unknown
    }
    set net [$input getNet]
  }
  return unknown
}

proc pin_class { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { [string match fake* [[$inst getMaster] getName]] } {
    return macro
  }
  return [clock_branch $inst]
}

set buffers 0
set counts {}
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  incr buffers
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if { $output eq "" || $output eq "NULL" } {
    fail "hold buffer [$inst getName] has no output pin"
  }
  set paths [find_timing_paths -through $output -path_delay min -corner ff]
  if { [llength $paths] == 0 } {
    dict incr counts "untimed untimed"
    continue
  }
  set path [lindex $paths 0]
  dict incr counts "[pin_class [get_property $path startpoint]] [pin_class [get_property $path endpoint]]"
}
if { $buffers == 0 } {
  fail "no hold buffer in $::env(HOLD_DB)"
}
puts "Hold buffers in $::env(HOLD_DB): $buffers"
puts [format "%-44s %-44s %8s" "start" "end" buffers]
foreach key [lsort [dict keys $counts]] {
  lassign $key start end
  puts [format "%-44s %-44s %8d" $start $end [dict get $counts $key]]
}
puts "HOLD BUFFERS DONE"

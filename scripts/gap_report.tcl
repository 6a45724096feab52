# ===========================================================================
# gap_report.tcl -- slack and clock arrivals of chosen paths, for comparing
# global route's estimate with the routed block's extraction
# ===========================================================================
# Run as: openroad -no_init -exit scripts/gap_report.tcl with
#   GAP_DB       a database after the clock trees,
#   GAP_GROUTE=1 for a global-route database, which is routed globally
#                again with the flow's settings (its guides cannot give an
#                estimate) and whose wires are then estimated as global
#                route estimates them, or
#   GAP_SPEF_SS and GAP_SPEF_FF  the routed block's extracted parasitics,
#   GAP_COUNT    how many of the worst endpoints to list (default 20),
#   GAP_ENDPOINTS  optional file of paths, one a line as kind, startpoint
#                and endpoint (setup, hold or gated), to report in place
#                of the worst ones, so that a second run reads the
#                same paths on the other parasitics.
# It prints, in the function mode, the worst setup paths at SS, the worst
# hold paths at FF, and the worst hold paths launched by the flops behind
# each clock gate, each with slack, launch clock and capture clock
# arrival. A path of the list whose pins are not in the database is
# printed as absent, and one with no timed path as untimed. It judges
# nothing; the run records compare its lines.

source [file join [file dirname [info script]] .. flow setup.tcl]

proc fail { message } {
  puts "Error: $message"
  puts "GAP REPORT FAIL"
  exit 1
}

if { ![info exists ::env(GAP_DB)] || ![file exists $::env(GAP_DB)] } {
  fail "GAP_DB is not set or names no file"
}
load_design $::env(GAP_DB)
set ::clock_tree_built 1

if { [env_or GAP_GROUTE 0] eq "1" } {
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} elseif { [info exists ::env(GAP_SPEF_SS)] && [info exists ::env(GAP_SPEF_FF)] } {
  foreach corner {ss ff} name {GAP_SPEF_SS GAP_SPEF_FF} {
    if { ![file exists $::env($name)] } {
      fail "$name names no file"
    }
    read_spef -corner $corner $::env($name)
  }
  set parasitics extracted
} else {
  fail "neither GAP_GROUTE=1 nor GAP_SPEF_SS and GAP_SPEF_FF is set"
}
source [file join [file dirname [info script]] .. flow sdc_loads.tcl]
read_constraints $sdc_func
set_propagated_clock [all_clocks]

set count [env_or GAP_COUNT 20]
set scale [sta::time_sta_ui 1.0]

# Clock latency at a path's launch and capture register pins (zero for a
# port), midway between early and late, at the path's corner.
source [file join [file dirname [info script]] .. flow clock_latency.tcl]
proc latency_at { pin corner } {
  global scale
  if { $pin eq "" || $pin eq "NULL" || [get_property $pin is_port] } {
    return 0.0
  }
  set latency [pin_latency $pin $corner]
  if { [dict size $latency] == 0 } {
    return 0.0
  }
  return [expr { [lindex [dict values $latency] 0] * $scale }]
}

# The clock pin of the cell that launches a path (a register's CLK, a
# macro's read clock), or "" for a port.
proc launch_clock_pin { start } {
  if { [get_property $start is_port] } {
    return ""
  }
  set inst [sta::sta_to_db_inst [$start instance]]
  foreach name {CLK rclk clk} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" } {
      return [sta::find_pin [$inst getName]/$name]
    }
  }
  return ""
}

proc path_line { kind path corner } {
  set start   [get_property $path startpoint]
  set end     [get_property $path endpoint]
  set capture ""
  catch { set capture [get_property $path endpoint_clock_pin] }
  return [format "%-6s %9.2f %9.1f %9.1f  %s -> %s" $kind \
    [get_property $path slack] [latency_at [launch_clock_pin $start] $corner] [latency_at $capture $corner] \
    [get_full_name $start] [get_full_name $end]]
}

puts "Gap report on $::env(GAP_DB) with $parasitics parasitics"
puts [format "%-6s %9s %9s %9s  %s" kind "slack ps" "launch" "capture" "startpoint -> endpoint"]

if { [info exists ::env(GAP_ENDPOINTS)] } {
  if { ![file exists $::env(GAP_ENDPOINTS)] } {
    fail "GAP_ENDPOINTS names no file"
  }
  set file [open $::env(GAP_ENDPOINTS)]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  foreach line $lines {
    lassign $line kind start end
    if { $kind eq "" } {
      continue
    }
    set objects {}
    foreach name [list $start $end] {
      set object [sta::find_pin $name]
      if { $object eq "NULL" || $object eq "" } {
        set object [sta::find_port $name]
      }
      lappend objects $object
    }
    if { "NULL" in $objects || "" in $objects } {
      puts [format "%-6s %9s %9s %9s  %s -> %s" $kind absent -- -- $start $end]
      continue
    }
    if { $kind eq "setup" } {
      set corner ss
      set delay max
    } else {
      set corner ff
      set delay min
    }
    set paths [find_timing_paths -from [lindex $objects 0] -to [lindex $objects 1] \
                 -path_delay $delay -corner $corner]
    if { [llength $paths] == 0 } {
      puts [format "%-6s %9s %9s %9s  %s -> %s" $kind untimed -- -- $start $end]
      continue
    }
    puts [path_line $kind [lindex $paths 0] $corner]
  }
} else {
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack] {
    puts [path_line setup $path ss]
  }
  foreach path [find_timing_paths -path_delay min -corner ff -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack] {
    puts [path_line hold $path ff]
  }
  # Flops behind the clock gates
  set block [ord::get_db_block]
  set gated {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    foreach pin [flops_below [[$inst findITerm GCLK] getNet]] {
      lappend gated [$pin instance]
    }
  }
  if { [llength $gated] == 0 } {
    fail "no flop found behind a clock gate"
  }
  foreach path [find_timing_paths -from $gated -path_delay min -corner ff -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack] {
    puts [path_line gated $path ff]
  }
}
puts "GAP REPORT DONE"

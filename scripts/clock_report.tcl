# ===========================================================================
# clock_report.tcl -- insertion delay and skew of each clock
# ===========================================================================
# Run as: openroad -no_init -exit scripts/clock_report.tcl with CLOCK_DB set
# to a database after the clock trees and, where the database is routed,
# CLOCK_SPEF_SS and CLOCK_SPEF_FF set to its parasitics at each corner.

source [file join [file dirname [info script]] .. flow setup.tcl]

proc fail { message } {
  puts "Error: $message"
  puts "CLOCK REPORT FAIL"
  exit 1
}

if { ![info exists ::env(CLOCK_DB)] || ![file exists $::env(CLOCK_DB)] } {
  fail "CLOCK_DB is not set or names no file"
}
load_design $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

if { [info exists ::env(CLOCK_SPEF_SS)] } {
  read_spef -corner ss $::env(CLOCK_SPEF_SS)
  read_spef -corner ff $::env(CLOCK_SPEF_FF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Targets of the clock plan
# Macro clock pins hang on the register tree 25 ps ahead of the
# core_clk register mean, as the clock plan sets, and stay within 5% of
# the period of that point, the window that sign-off allows port
# registers. The reg_clk tree is balanced to core_clk.
set macro_lead     25.0
set macro_window   53.3
set balance_window 15.0

source [file join [file dirname [info script]] .. flow clock_latency.tcl]

proc summary { values } {
  set count [llength $values]
  set low   [tcl::mathfunc::min {*}$values]
  set high  [tcl::mathfunc::max {*}$values]
  set mean  [expr { [tcl::mathop::+ {*}$values] / double($count) }]
  return [list $count $low $high $mean]
}

sta::worst_slack_cmd max
set failures 0
set scale [sta::time_sta_ui 1.0]

# Sinks by kind
set register_pins {}
set macro_pins    {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if { [string match fake* [$cell name]] } {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}

# Registers on port paths
set port_registers {}
set inputs {}
foreach port [all_inputs] {
  if { [get_name $port] ni {core_clk reg_clk} } {
    lappend inputs $port
  }
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if { [get_property $start is_port] } {
    continue
  }
  dict set port_registers [get_name [get_cells -of_objects $start]] 1
}
puts "Registers on port paths: [dict size $port_registers]"

puts "Clock report on $::env(CLOCK_DB) with $parasitics parasitics"
puts [format "%-8s %-10s %-16s %6s %9s %9s %9s %9s" corner clock sinks count min max mean skew]
foreach corner {ss ff} {
  set by_kind {}
  foreach kind {registers macros} pins [list $register_pins $macro_pins] {
    foreach pin $pins {
      dict for {clock value} [pin_latency $pin $corner] {
        dict lappend by_kind "$clock $kind" $value
        if { $kind eq "registers" && [dict exists $port_registers [get_name [$pin instance]]] } {
          dict lappend by_kind "$clock port_registers" $value
        }
      }
    }
  }
  foreach key [lsort [dict keys $by_kind]] {
    lassign $key clock kind
    lassign [summary [dict get $by_kind $key]] count low high mean
    dict set means $corner $clock $kind $mean
    puts [format "%-8s %-10s %-16s %6d %9.1f %9.1f %9.1f %9.1f" $corner $clock $kind $count \
      [expr { $low * $scale }] [expr { $high * $scale }] [expr { $mean * $scale }] [expr { ($high - $low) * $scale }]]
  }
  if { ![dict exists $by_kind "core_clk registers"] || ![dict exists $by_kind "reg_clk registers"] } {
    fail "a clock reaches no register at $corner"
  }
  if { [llength [dict get $by_kind "core_clk macros"]] != [llength $macro_pins] || [llength $macro_pins] < 12 } {
    fail "core_clk reaches [llength [dict get $by_kind {core_clk macros}]] of [llength $macro_pins] macro clock pins at $corner"
  }

  set core_mean [expr { [dict get $means $corner core_clk registers] * $scale }]
  set reg_mean  [expr { [dict get $means $corner reg_clk registers] * $scale }]
  foreach value [dict get $by_kind "core_clk macros"] {
    if { abs($value * $scale - ($core_mean - $macro_lead)) > $macro_window } {
      puts [format "Miss: a macro clock pin at %.1f ps against %.1f ps, the register mean %.1f ps less the lead, at %s" \
        [expr { $value * $scale }] [expr { $core_mean - $macro_lead }] $core_mean $corner]
      incr failures
    }
  }
  if { abs($reg_mean - $core_mean) > $balance_window } {
    puts [format "Miss: reg_clk mean %.1f ps against core_clk mean %.1f ps at %s" $reg_mean $core_mean $corner]
    incr failures
  }
}

# Branches of core_clk
# Each register's clock pin is traced back through buffers to the clock
# gate above it, or to the root when none stands there (a free flop), and
# its latency is summed by that branch, with the earliest and the latest
# sinks and their leaf nets, so that the run shows where the skew lies.
# This section reports figures only; it judges nothing.
proc sink_branch { inst } {
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    return [list unknown ""]
  }
  set net  [$iterm getNet]
  set leaf [$net getName]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [$net getName] in {core_clk reg_clk} } {
      return [list free $leaf]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [list unknown $leaf]
    }
    set driver_inst [$driver getInst]
    if { [string match ICG* [[$driver_inst getMaster] getName]] } {
      return [list [$driver_inst getName] $leaf]
    }
    set input [$driver_inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return [list unknown $leaf]
    }
    set net [$input getNet]
  }
  return [list unknown $leaf]
}

set branch_of {}
foreach pin $register_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  dict set branch_of [$inst getName] [sink_branch $inst]
}
puts "Branches of core_clk"
puts [format "%-8s %-40s %6s %9s %9s %9s" corner branch count min max mean]
foreach corner {ss ff} {
  set by_branch {}
  set sinks {}
  foreach pin $register_pins {
    set latency [pin_latency $pin $corner]
    if { ![dict exists $latency core_clk] } {
      continue
    }
    set value [expr { [dict get $latency core_clk] * $scale }]
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    lassign [dict get $branch_of $name] branch leaf
    dict lappend by_branch $branch $value
    lappend sinks [list $value $name $branch $leaf]
  }
  foreach branch [lsort [dict keys $by_branch]] {
    lassign [summary [dict get $by_branch $branch]] count low high mean
    puts [format "%-8s %-40s %6d %9.1f %9.1f %9.1f" $corner $branch $count $low $high $mean]
  }
  set sinks [lsort -real -index 0 $sinks]
  foreach {label picked} [list earliest [lrange $sinks 0 4] latest [lrange $sinks end-4 end]] {
    foreach sink $picked {
      lassign $sink value name branch leaf
      puts [format "%-8s %-8s %9.1f  %s  (%s, leaf net %s)" $corner $label $value $name $branch $leaf]
    }
  }
}

if { $failures > 0 } {
  puts "CLOCK REPORT FAIL ($failures misses)"
  exit 1
}
puts "CLOCK REPORT PASS"

# ===========================================================================
# scan.tcl -- scan chains stitched by placement
# ===========================================================================

set block        [ord::get_db_block]
set chain_count  16
set clock_ports  {core_clk reg_clk}

proc scan_error { message } {
  puts "Error: scan: $message"
  exit 1
}

proc driver_of { net } {
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match ICGx* $master] } {
      set iterm [$source findITerm CLK]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set iterm [$source findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Input of the buffer that drives a port net, if any
proc port_buffer_input { net } {
  set driver [driver_of $net]
  if { $driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
    return ""
  }
  return [[$driver getInst] findITerm A]
}

# Net on an output pin, made when the pin is open
proc output_net { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock
# Timing-driven global placement resizes some SDFHx1 to larger SDFH
# sizes, so every size is taken.
set scan_flops {}
foreach clock $clock_ports {
  set domain($clock) {}
}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { ![info exists clock_of_net($clock_net)] } {
    set clock_of_net($clock_net) [clock_root [$inst findITerm CLK]]
  }
  set clock $clock_of_net($clock_net)
  if { [lsearch -exact $clock_ports $clock] < 0 } {
    scan_error "clock of [$inst getName] does not trace back to [join $clock_ports { or }]"
  }
  lappend domain($clock) $inst
  lappend scan_flops $inst
}
set flop_count [llength $scan_flops]
if { $flop_count == 0 } {
  scan_error "no scan flops in the design"
}

# Chains per clock
# The register clock takes its share of the sixteen chains, at least one,
# and the core clock the rest, so that no chain needs a lock-up latch.
set reg_flops [llength $domain(reg_clk)]
set chains(reg_clk) 0
if { $reg_flops > 0 } {
  set chains(reg_clk) [expr { max(1, round(double($chain_count) * $reg_flops / $flop_count)) }]
}
set chains(core_clk) [expr { $chain_count - $chains(reg_clk) }]
if { $chains(core_clk) < 1 && [llength $domain(core_clk)] > 0 } {
  scan_error "no chain left for [llength $domain(core_clk)] core_clk flops"
}

# Serpentine order over horizontal bands
# The band height is sqrt(3 A / n) for n flops spread over an area A, the
# strip width that gives the shortest hops, rounded to whole rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc serpentine { flops row_height } {
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
                         [expr { ([$box yMin] + [$box yMax]) / 2 }] $inst]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set bottom [lindex $ys 0]
  set area   [expr { double([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - $bottom) }]
  set rows   [expr { max(1, round(sqrt(3.0 * $area / [llength $flops]) / $row_height)) }]
  set band_height [expr { $rows * $row_height }]

  set keyed {}
  foreach point $points {
    lassign $point x y inst
    set band [expr { ($y - $bottom) / $band_height }]
    lappend keyed [list $band [expr { $band % 2 ? -$x : $x }] $inst]
  }
  # lsort is a merge sort, so the x order survives within each band
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# Chain assignment
# Core chains take the low indices.  Each chain is a run of its clock's
# serpentine, and the lengths of one clock differ by at most one flop.
set chain 0
foreach clock $clock_ports {
  if { $chains($clock) == 0 } {
    continue
  }
  set order [serpentine $domain($clock) $row_height]
  set total [llength $order]
  set start 0
  for { set i 0 } { $i < $chains($clock) } { incr i } {
    set length [expr { $total / $chains($clock) + ($i < $total % $chains($clock)) }]
    set members($chain) [lrange $order $start [expr { $start + $length - 1 }]]
    set chain_clock($chain) $clock
    incr start $length
    incr chain
  }
}

# Stitching
set old_nets {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set scan_in  [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    scan_error "port scan_in\[$k\] or scan_out\[$k\] is missing"
  }
  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $previous
  }

  foreach inst $members($k) {
    set si [$inst findITerm SI]
    if { [$si getNet] ne "NULL" } {
      lappend old_nets [$si getNet]
      $si disconnect
    }
    $si connect $previous
    set previous [output_net [$inst findITerm QN]]
  }

  # The port is driven either by a tie cell or by a buffer behind one.
  set port_net [$scan_out getNet]
  set buffer_input [port_buffer_input $port_net]
  if { $buffer_input ne "" } {
    lappend old_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    if { $port_net ne "NULL" } {
      lappend old_nets $port_net
    }
    $scan_out disconnect
    $scan_out connect $previous
  }
}

# Tie cells left without loads
set removed_ties 0
foreach net [lsort -unique $old_nets] {
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    } elseif { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      lappend ties [$iterm getInst]
    }
  }
  if { $loads > 0 } {
    continue
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
    incr removed_ties
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Chain walk from each scan_in to its scan_out
set on_chain 0
for { set k 0 } { $k < $chain_count } { incr k } {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set clocks {}
  set length 0
  while { $length <= $flop_count } {
    set next {}
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend next [$iterm getInst]
      }
    }
    if { [llength $next] == 0 } {
      break
    }
    if { [llength $next] > 1 } {
      scan_error "chain $k forks after $length flops"
    }
    lappend clocks $clock_of_net([[$next findITerm CLK] getNet])
    incr length
    set net [[$next findITerm QN] getNet]
  }

  set end_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set buffer_input [port_buffer_input $end_net]
  if { $end_net ne $net && ($buffer_input eq "" || [$buffer_input getNet] ne $net) } {
    scan_error "chain $k does not end at scan_out\[$k\]"
  }
  if { [llength [lsort -unique $clocks]] != 1 } {
    scan_error "chain $k holds clocks [lsort -unique $clocks]"
  }
  if { $length != [llength $members($k)] } {
    scan_error "chain $k walks $length flops of [llength $members($k)]"
  }
  incr on_chain $length
}
if { $on_chain != $flop_count } {
  scan_error "$on_chain of $flop_count scan flops lie on a chain"
}

# Scan inputs of every flop
foreach inst $scan_flops {
  set net [[$inst findITerm SI] getNet]
  set driver [driver_of $net]
  set ports  [lmap bterm [$net getBTerms] { $bterm getName }]
  set from_port [string match scan_in* [lindex $ports 0]]
  set from_flop [expr { $driver ne "" && [string match SDFH* [[[$driver getInst] getMaster] getName]] }]
  if { !$from_port && !$from_flop } {
    scan_error "SI of [$inst getName] is driven by neither scan_in nor a scan flop"
  }
}

# Chain report
set reports $build/reports
file mkdir $reports
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %-48s %s" chain clock length first last]
for { set k 0 } { $k < $chain_count } { incr k } {
  puts $report [format "%-6d %-9s %7d  %-48s %s" $k $chain_clock($k) [llength $members($k)] \
    [[lindex $members($k) 0] getName] [[lindex $members($k) end] getName]]
}
puts $report ""
puts $report [format "%-6s %8s  %s" chain position instance]
for { set k 0 } { $k < $chain_count } { incr k } {
  set position 0
  foreach inst $members($k) {
    puts $report [format "%-6d %8d  %s" $k $position [$inst getName]]
    incr position
  }
}
close $report

# Summary
puts [format "Scan: %-9s %6s %7s %9s %8s" clock flops chains shortest longest]
foreach clock $clock_ports {
  set sizes {}
  for { set k 0 } { $k < $chain_count } { incr k } {
    if { $chain_clock($k) eq $clock } {
      lappend sizes [llength $members($k)]
    }
  }
  if { [llength $sizes] > 0 } {
    puts [format "Scan: %-9s %6d %7d %9d %8d" $clock [llength $domain($clock)] [llength $sizes] \
      [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes]]
  }
}
puts "Scan: $flop_count flops stitched, tie cells removed: $removed_ties, chain order in $reports/scan_chains.txt"

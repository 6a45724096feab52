# ===========================================================================
# clock_latency.tcl -- clock latency at sink pins
# ===========================================================================

# Latency of a clock pin at one corner
# The rising edge's arrival at the pin less the edge's own time, midway
# between early and late, for each clock that reaches it.
proc pin_latency { pin corner_name } {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock] } {
        continue
      }
      if { $corner ne $corner_name } {
        continue
      }
      dict lappend found $clock [expr { [$path arrival] - [[sta::find_clock $clock] time rise] }]
    }
    $paths finish
  }
  set latency {}
  dict for {clock times} $found {
    dict set latency $clock [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 }]
  }
  return $latency
}

# Mean latency in ps over a list of pins, for one clock and corner
proc mean_latency { pins clock corner_name } {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set latency [pin_latency $pin $corner_name]
    if { [dict exists $latency $clock] } {
      set total [expr { $total + [dict get $latency $clock] }]
      incr count
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [sta::time_sta_ui [expr { $total / $count }]]
}

# Flop clock pins below a net, through buffers only
proc flops_below { net } {
  set pins {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        lappend pins [sta::find_pin [$inst getName]/CLK]
      } elseif { [string match BUF* $master] } {
        set output [$inst findITerm Y]
        if { [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

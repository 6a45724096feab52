# ===========================================================================
# pins.tcl -- south-edge pins in the crossbar's order
# ===========================================================================

# Pin order
# Byte lanes 0 to 31 run west of the control group and lanes 32 to 63 east
# of it, each lane as the write byte followed by the read byte.
proc port_bits { name } {
  set block [ord::get_db_block]
  if { [$block findBTerm $name] ne "NULL" } {
    return [list $name]
  }
  set bits {}
  for { set bit 0 } { [$block findBTerm "$name\[$bit\]"] ne "NULL" } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  if { [llength $bits] == 0 } {
    puts "Error: port $name not found"
    exit 1
  }
  return $bits
}

proc lane_bits { first last } {
  set bits {}
  for { set lane $first } { $lane <= $last } { incr lane } {
    foreach bus {wr_data rd_data} {
      for { set bit [expr { 8 * $lane }] } { $bit < 8 * $lane + 8 } { incr bit } {
        lappend bits "$bus\[$bit\]"
      }
    }
  }
  return $bits
}

set control_ports {
  wr_valid wr_port wr_class wr_sop wr_eop wr_credit
  rd_valid rd_port rd_class rd_sop rd_eop eg_credit
  core_clk reg_clk core_rst_n reg_rst_n
  s_axil_awvalid s_axil_awready s_axil_awaddr
  s_axil_wvalid s_axil_wready s_axil_wdata s_axil_wstrb
  s_axil_bvalid s_axil_bready s_axil_bresp
  s_axil_arvalid s_axil_arready s_axil_araddr
  s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp
  scan_en scan_in scan_out
}

set pin_order [lane_bits 0 31]
foreach port $control_ports {
  lappend pin_order {*}[port_bits $port]
}
lappend pin_order {*}[lane_bits 32 63]

# Every signal port is placed exactly once.
set signal_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [lsearch {POWER GROUND} [$bterm getSigType]] < 0 } {
    lappend signal_ports [$bterm getName]
  }
}
if { [lsort $signal_ports] ne [lsort -unique $pin_order] || [llength $pin_order] != [llength $signal_ports] } {
  puts "Error: pin order and signal ports differ ([llength $pin_order] against [llength $signal_ports])"
  exit 1
}

# Pin positions
# The pitch is the widest whole number of M3 tracks at which every pin fits
# on the south edge, less a keep-out at each corner.  M3 carries no supply
# straps, so no pin sits under one.
set track_pitch  0.036
set track_offset 0.009
set corner_space 5.0
set pin_count    [llength $pin_order]
set edge_length  [expr { $die_width - 2 * $corner_space }]
set pin_pitch    [expr { floor($edge_length / $pin_count / $track_pitch) * $track_pitch }]
set pin_start    [expr { $die_width / 2 - ($pin_count - 1) * $pin_pitch / 2 }]
set pin_start    [expr { $track_offset + round(($pin_start - $track_offset) / $track_pitch) * $track_pitch }]

puts [format "Pins: %d on M3 at %.3f um pitch from x = %.3f to %.3f um" \
  $pin_count $pin_pitch $pin_start [expr { $pin_start + ($pin_count - 1) * $pin_pitch }]]

set index 0
foreach name $pin_order {
  place_pin -pin_name $name -layer M3 -pin_size {0.018 0.108} \
    -location [list [expr { $pin_start + $index * $pin_pitch }] 0.054] -force_to_die_boundary
  incr index
}

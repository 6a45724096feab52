# ===========================================================================
# floorplan.tcl -- outline, macros, keep-outs, pins and power grid
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $netlist
read_constraints $sdc_func
check_constraints floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

# Outline
# The outline is that of the frozen RTL at 53% starting utilization, and is
# fixed from the freeze on, so an RTL change moves the utilization instead.
# The core height is a multiple of 2.16 um, the common step of the rows and
# the M4 tracks, so that macros stacked from the north edge keep their M4
# pins on track.
set core_width  272.97
set core_height 228.96
set margin      2.16
set site_width  0.054
set track_step  2.16
set die_width   [expr { $core_width + 2 * $margin }]
set die_height  [expr { $core_height + 2 * $margin }]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

puts [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

initialize_floorplan \
  -site       asap7sc7p5t \
  -die_area   [list 0 0 $die_width $die_height] \
  -core_area  [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
source $platform/openRoad/make_tracks.tcl
routing_settings

# Macro lookup
# Macros are found by master and told apart by the indices that the cell
# store and link store give their instances.
proc find_macro { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    puts "Error: [llength $found] instances of $master match $pattern"
    exit 1
  }
  return [lindex $found 0]
}

proc place_at { inst x y orient } {
  global margin
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr { $margin + $x }] [expr { $margin + $y }]]
  $inst setPlacementStatus FIRM
}

# Macro arrangement
# Each cell block holds one slice.  Its west column is mirrored so that both
# columns turn their pins into the channel between them.  The overflow
# macros sit side by side at the north end of the control column, with
# their pins towards the cell blocks, and the link macros hang below them,
# pins inward, around the selector.
set ram_width   33.25
set ram_height  84.0
set ovf_width   33.25
set ovf_height  46.8
set link_width  8.36
set link_height 33.6

set corridor    8.64
set ram_pitch   [expr { ceil($ram_height / $track_step) * $track_step }]
set ovf_pitch   [expr { ceil($ovf_height / $track_step) * $track_step }]
set link_pitch  [expr { ceil($link_height / $track_step) * $track_step }]
set channel     [expr { ($core_width - 4 * $ram_width - 2 * $ovf_width) / 2 - $corridor }]

set column_x(0) 0.0
set column_x(1) [snap_down [expr { $ram_width + $channel }] $site_width]
set column_x(2) [snap_down [expr { $core_width - 2 * $ram_width - $channel }] $site_width]
set column_x(3) [snap_down [expr { $core_width - $ram_width }] $site_width]
set ovf_x(0)    [snap_down [expr { $column_x(1) + $ram_width + $corridor }] $site_width]
set ovf_x(1)    [snap_down [expr { $column_x(2) - $corridor - $ovf_width }] $site_width]
set ovf_y       [expr { $core_height - $ovf_pitch }]
set link_x(0)   $ovf_x(0)
set link_x(1)   [snap_down [expr { $ovf_x(1) + $ovf_width - $link_width }] $site_width]
set link_y      [expr { $ovf_y - $link_pitch }]

puts [format "Channel %.2f um, corridor %.2f um, port strip %.2f um" \
  $channel $corridor [expr { $core_height - 2 * $ram_pitch }]]

# Half h and bank b of slice s: half 0 in the outer column, bank 0 below.
foreach slice {0 1} {
  foreach half {0 1} {
    set column [expr { $slice == 0 ? $half : 3 - $half }]
    set orient [expr { $column % 2 == 0 ? "MY" : "R0" }]
    foreach bank {0 1} {
      set inst [find_macro fakeram7_256x256 \
        "cell_store.*g_half\\D*${half}\\D.*g_bank\\D*${bank}\\D.*g_slice\\D*${slice}\\D"]
      place_at $inst $column_x($column) [expr { $core_height - (2 - $bank) * $ram_pitch }] $orient
    }
  }
  set inst [find_macro fakeram7_64x256 "cell_store.*g_overflow_slice\\D*${slice}\\D"]
  place_at $inst $ovf_x($slice) $ovf_y [expr { $slice == 0 ? "R0" : "MY" }]
}
foreach half {0 1} {
  set inst [find_macro fakeregfile_128x64 "link_store.*g_half\\D*${half}\\D"]
  place_at $inst $link_x($half) $link_y [expr { $half == 0 ? "MY" : "R0" }]
}

check_macros

# Keep-outs
set halo 2.16
cut_rows -halo_width_x $halo -halo_width_y $halo

# The corridors beside the overflow and link macros are too narrow for rows
# with taps, so their rows are cut and they carry routing only.
proc cut_rows_in { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0 } {
      continue
    }
    set site   [$row getSite]
    set width  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set xmin   [$box xMin]
    set xmax   [$box xMax]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set west [expr { ($x0 - $xmin) / $width }]
    if { $west > 0 } {
      odb::dbRow_create $block ${name}_w $site $xmin $y $orient HORIZONTAL $west $width
    }
    set start [expr { $xmax - (($xmax - $x1) / $width) * $width }]
    set east  [expr { ($xmax - $start) / $width }]
    if { $east > 0 } {
      odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $east $width
    }
  }
}

foreach side {0 1} {
  set x0 [expr { $side == 0 ? $column_x(1) + $ram_width : $ovf_x(1) + $ovf_width }]
  set x1 [expr { $side == 0 ? $ovf_x(0) : $column_x(2) }]
  cut_rows_in [expr { $margin + $x0 }] [expr { $margin + $link_y - $halo }] \
    [expr { $margin + $x1 }] [expr { $margin + $core_height }]
}

# A row segment under 14 um beside a macro would get no tap.
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] - [$box xMin] < 14.0 * $dbu } {
    odb::dbRow_destroy $row
    incr short_rows
  }
}
puts "Rows: [llength [$block getRows]] kept, $short_rows short segments removed"

# Pins and grid
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]

write_db $build/2_floorplan.odb

# ===========================================================================
# setup.tcl -- technology, libraries, corners and parasitics
# ===========================================================================

# Paths
proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set design   pbuf
set root     [file normalize [file join [file dirname [info script]] ..]]
set build    [env_or PNR_BUILD   $root/build/pbuf]
set netlist  [env_or PNR_NETLIST $build/1_synth.v]
set sdc_func [env_or PNR_SDC     $root/constraints/func.sdc]
set sdc_shift [env_or PNR_SDC_SHIFT $root/constraints/shift.sdc]

if { ![info exists ::env(FLOW_HOME)] } {
  puts "Error: FLOW_HOME is not set"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
file mkdir $build

# Runs repeat exactly at one thread count; each run record names its count.
set_thread_count [env_or FLOW_THREADS 8]

# Libraries
set vt_tags {R L SL}
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64}

# The fast SIMPLE library is a later release whose XOR and half-adder arcs
# differ from the slow one, which STA reports once per arc (STA-1111).
source $platform/liberty_suppressions.tcl
suppress_message STA 1111

# The macros have one typical view, which serves both corners.
define_corners ss ff

foreach {corner process} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $process].lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Design and stage settings
# A netlist starts from the technology and cell LEFs; a stage database
# carries them.
proc load_design { input } {
  global platform vt_tags macro_masters design
  if { [file extension $input] eq ".odb" } {
    read_db $input
  } else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_tags {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
      read_lef $platform/lef/$macro.lef
    }
    read_verilog $input
    link_design $design
  }

  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

  source $platform/setRC.tcl

  # Clock nets run on the upper layers, so they take the M5 values in place
  # of the platform's clock estimate, which is nearly three times as
  # resistive.
  set_wire_rc -clock -layer M5

  # Global route estimate
  # The estimate takes each layer at its default spacing and adds an M2 wire
  # from every pin to its gcell centre. On release_04's routed block it read
  # 27% more wire capacitance than the extraction on clock nets and 4% more
  # on the others. M2 is scaled by 0.81 and M3 to M7 by 0.94, fitted to
  # both, which leaves clock nets 13% over and the others 5% under. The
  # double-spaced clock trunk nets stay about 50% over, since no layer value
  # can single them out. Resistance stays, as driver-to-load resistance was
  # within 6%. Each line gives both values, because a value left out is set
  # to zero, and names its corner, so that the database keeps the platform's
  # layer values.
  foreach corner {ss ff} {
    set_layer_rc -corner $corner -layer M2 -resistance 4.62311E-02 -capacitance 1.4948E-01
    set_layer_rc -corner $corner -layer M3 -resistance 3.63251E-02 -capacitance 1.4472E-01
    set_layer_rc -corner $corner -layer M4 -resistance 2.03083E-02 -capacitance 1.7807E-01
    set_layer_rc -corner $corner -layer M5 -resistance 1.93005E-02 -capacitance 1.6130E-01
    set_layer_rc -corner $corner -layer M6 -resistance 1.18619E-02 -capacitance 1.6558E-01
    set_layer_rc -corner $corner -layer M7 -resistance 1.25311E-02 -capacitance 1.3821E-01
  }

  if { [llength [[ord::get_db_block] getTrackGrids]] > 0 } {
    routing_settings
  }
}

# Routing layers need the tracks, which a netlist gets in the floorplan.
proc routing_settings { } {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Constraint checks
proc read_constraints { sdc } {
  if { ![file exists $sdc] } {
    puts "Error: constraint file $sdc not found"
    exit 1
  }
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $log]
  if { $misses > 0 } {
    puts "Error: $misses constraint objects in $sdc match nothing"
    exit 1
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\]} $log]
  if { $warnings > 0 } {
    puts "Error: $warnings warnings while reading $sdc"
    exit 1
  }
}

proc check_constraints { stage } {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  if { [regexp {Warning: There (is|are) \d+} $log] } {
    puts "Error: check_setup found unconstrained or unclocked objects at $stage"
    exit 1
  }
}

# Macro legality
proc check_macros { } {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes  {}
  set errors 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    set llx  [$box xMin]
    set lly  [$box yMin]
    if { ![$inst isPlaced] } {
      puts "Error: macro $name is not placed"
      incr errors
      continue
    }
    if { [lsearch {R0 MY MX R180} [$inst getOrient]] < 0 } {
      puts "Error: macro $name has orientation [$inst getOrient]"
      incr errors
    }
    if { $llx < [$core xMin] || $lly < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "Error: macro $name lies outside the core"
      incr errors
    }
    if { ($llx - [$core xMin]) % $site_w != 0 || ($lly - [$core yMin]) % $row_h != 0 } {
      puts "Error: macro $name is off the placement grid"
      incr errors
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if { $llx < $ox1 && $ox0 < [$box xMax] && $lly < $oy1 && $oy0 < [$box yMax] } {
        puts "Error: macro $name overlaps $other_name"
        incr errors
      }
    }
    lappend boxes [list $name $llx $lly [$box xMax] [$box yMax]]
  }
  if { $errors > 0 } {
    puts "Error: $errors macro placement errors"
    exit 1
  }
  puts "Macros: [llength $boxes] placed legally"
}

# Supply connections
proc check_supplies { } {
  set block  [ord::get_db_block]
  set errors 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [lsearch {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] eq "NULL" } {
        puts "Error: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr errors
      }
    }
  }
  foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net } message] } {
      puts "Error: $net: $message"
      incr errors
    }
  }
  if { $errors > 0 } {
    puts "Error: $errors supply connection errors"
    exit 1
  }
}

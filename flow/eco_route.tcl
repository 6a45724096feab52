# ===========================================================================
# eco_route.tcl -- detailed route and fill of the ECO
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build/5_1_eco.odb
set reports $build/reports
file mkdir $reports

# Nets of pins without access
# The router takes pin access only near the changed nets, and stops with
# DRT-1231 when a repair pass rips up an old net whose pins lie farther
# out. Each such pin of an earlier attempt is listed in ECO_ROUTE_PINS, and
# its net loses its wires here, so that its pins get access points and the
# net is routed again from its guides.
set block [ord::get_db_block]
if { [info exists ::env(ECO_ROUTE_PINS)] && [file exists $::env(ECO_ROUTE_PINS)] } {
  set handle [open $::env(ECO_ROUTE_PINS)]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  foreach pin $pins {
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $separator - 1 }]]]
    if { $inst eq "NULL" } {
      puts "Error: no instance for pin $pin"
      exit 1
    }
    set net [[$inst findITerm [string range $pin [expr { $separator + 1 }] end]] getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Pin $pin: net [$net getName] loses its wires"
  }
}

# Detailed route
# The router starts from the base's wires, with the seed of the base's
# route, and completes the nets that have none.
detailed_route \
  -output_drc $reports/eco_route_drc.rpt \
  -or_seed    42 \
  -verbose    1

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

write_db $build/5_2_eco.odb


# ===========================================================================
# sdc_loads.tcl -- port loads for constraints read after the wires
# ===========================================================================


# OpenSTA crashes in set_load at a supply port once the timing graph
# exists, as it does here with the wires estimated first. The constraints'
# set_load on every port is therefore applied to the signal ports only,
# which is also what sign-off applies, since its netlist has no supply
# ports.
rename set_load set_load_all_ports
proc set_load { args } {
  set ports [lindex $args end]
  set signal_ports {}
  foreach port $ports {
    if { [get_property $port direction] in {input output bidirect} } {
      lappend signal_ports $port
    }
  }
  set_load_all_ports {*}[lrange $args 0 end-1] $signal_ports
}

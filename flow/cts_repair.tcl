# ===========================================================================
# cts_repair.tcl -- timing repair with the clock trees built
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] loop_reserve.tcl]

# Constraints with the tree
# The port budgets count from the registers' mean clock arrival, which the
# constraints take from the built tree when clock_tree_built is set.
# They are read once the wires are estimated, so that the register chosen
# for the budgets is the one nearest the mean with wires, as in sign-off.
load_design $build/4_1_cts.odb
set ::clock_tree_built 1
estimate_parasitics -placement
source [file join [file dirname [info script]] sdc_loads.tcl]
read_constraints $sdc_func
set_propagated_clock [all_clocks]
check_constraints cts

# The scan enable is left free during repair, so that shift paths at the
# functional clocks get the same hold repair as functional ones.
unset_case_analysis [get_ports scan_en]

# Port buffers
# Every switching port must meet a buffer, so that the chip sees one
# known driver or load at the pin. Ports whose net reaches anything but a
# single buffer get one, placed at the pin. The clocks are left to the
# trees.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {core_clk reg_clk} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    continue
  }
  if { [llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set port [get_ports [$bterm getName]]
  if { [$bterm getIoType] eq "INPUT" } {
    set loads {}
    foreach iterm $iterms {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer \
      -buffer_cell BUFx4_ASAP7_75t_R \
      -load_pins   $loads \
      -location    [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + 1.0 }]] \
      -buffer_name port_buffer_$buffered \
      -net_name    port_buffer_net_$buffered
  } else {
    insert_buffer \
      -buffer_cell BUFx4_ASAP7_75t_R \
      -load_pins   [list $port] \
      -location    [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + 1.0 }]] \
      -buffer_name port_buffer_$buffered \
      -net_name    port_buffer_net_$buffered
  }
  incr buffered
}
puts "Ports: $buffered buffers added at the pins"
detailed_placement

estimate_parasitics -placement
puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Setup, then hold at FF
# Hold is repaired 10 ps past zero and setup 10 ps, to cover the step from
# placement estimates to extracted wires. A hold margin of 35 ps here took
# 14,141 buffers and cost 26 ps of setup.
repair_design
tighten_loop
repair_timing -setup -setup_margin 10 -max_passes 200
release_loop
# Hold buffers are the kit's delay cells. The platform keeps every *xp*
# cell from the flow, the HB delay cells among them, so hold repair padded
# each short path with BUFx2 cells; each delay cell gives several buffers'
# delay at FF for its area. They are freed for the hold repair alone, so
# that no setup or slew repair picks them as drivers. From release_07's
# tree the repair inserted 988 HB4xp67 cells in place of 2,091 BUFx2, at
# the same hold and setup slack and 51 um2 less area.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
repair_timing -hold  -hold_margin 10 -max_buffer_percent 30 -allow_setup_violations
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
puts "After repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_loop "repair with the tree"

write_db $build/4_2_cts.odb

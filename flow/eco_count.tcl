# ===========================================================================
# eco_count.tcl -- cells that the ECO added, moved or resized
# ===========================================================================

# Instances are matched by name against the base's routed database, as the
# ECO's own cell count does. Fill is placed again after each route and is
# left out.
proc eco_changes { base_file } {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $base_file
  set base [[$base_db getChip] getBlock]
  set added   {}
  set moved   {}
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    set old [$base findInst [$inst getName]]
    if { $old eq "NULL" } {
      lappend added [$inst getName]
      continue
    }
    if { [$old getLocation] ne [$inst getLocation] || [$old getOrient] ne [$inst getOrient] } {
      lappend moved [$inst getName]
    }
    if { [[$old getMaster] getName] ne [[$inst getMaster] getName] } {
      lappend resized [$inst getName]
    }
  }
  odb::dbDatabase_destroy $base_db
  return [list $added $moved $resized]
}

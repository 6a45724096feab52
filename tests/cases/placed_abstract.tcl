# ===========================================================================
# placed_abstract.tcl -- abstract LEF of a placed database
# ===========================================================================

read_db $::env(PLACED_ODB)
write_abstract_lef $::env(PLACED_LEF)

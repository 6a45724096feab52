# ===========================================================================
# views_sdc.tcl -- constraints of one mode as read on the layout
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set views_build [env_or VIEWS_BUILD $build]
set views_dir   [env_or VIEWS_DIR $views_build/views]
set views_name  [env_or VIEWS_NAME $design]
set mode        [env_or VIEWS_MODE func]

load_design [env_or VIEWS_ODB $views_build/6_final.odb]
foreach corner {ss ff} {
  read_spef -corner $corner $views_dir/${views_name}_$corner.spef
}

# The port budgets count from the registers' mean clock arrival, which the
# constraints measure on the built tree and write out as reference pins.
set ::clock_tree_built 1
read_constraints $root/constraints/$mode.sdc

write_sdc -no_timestamp $views_dir/${views_name}_$mode.sdc

# ===========================================================================
# views_abstract.tcl -- abstract LEF and parasitics of a routed revision
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set views_build [env_or VIEWS_BUILD $build]
set views_dir   [env_or VIEWS_DIR $views_build/views]
set views_name  [env_or VIEWS_NAME $design]
file mkdir $views_dir

load_design [env_or VIEWS_ODB $views_build/6_final.odb]

# Parasitics
# The kit has one set of extraction rules, so the three corner files hold
# the same values. The via resistances come from the platform's RC file,
# which load_design sources.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/$views_name.spef.tmp
foreach corner {ss tt ff} {
  file copy -force $views_dir/$views_name.spef.tmp $views_dir/${views_name}_$corner.spef
}
file delete $views_dir/$views_name.spef.tmp

# Abstract
write_abstract_lef -bloat_occupied_layers $views_dir/$views_name.lef

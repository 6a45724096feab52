# ===========================================================================
# views_timing.tcl -- Liberty timing model of one corner
# ===========================================================================

# Only the corner's own libraries are read. With several corners loaded,
# the fast model took the slow corner's clock-to-output, which hides hold
# misses at the chip level.
proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set design      pbuf
set root        [file normalize [file join [file dirname [info script]] ..]]
set views_build [env_or VIEWS_BUILD $root/build/pbuf]
set views_dir   [env_or VIEWS_DIR $views_build/views]
set views_name  [env_or VIEWS_NAME $design]
set corner      [env_or VIEWS_CORNER SS]
set suffix      [string tolower $corner]
set mode        [env_or VIEWS_MODE func]
set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM

set_thread_count [env_or FLOW_THREADS 8]

# Libraries
source $platform/liberty_suppressions.tcl
suppress_message STA 1111

foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The macros have one typical view, used at every corner.
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Layout and parasitics
read_db [env_or VIEWS_ODB $views_build/6_final.odb]
read_spef $views_dir/${views_name}_$suffix.spef

# Constraints
# The model is written from the mode's constraints without the driving
# cell, because write_timing_model counts the clock port's driver into
# every arc, which makes hold at the chip look better than it is.
file mkdir $views_build/views_model
set model_sdc $views_build/views_model/${mode}_$suffix.sdc
set source [open $root/constraints/$mode.sdc]
set kept {}
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell *" [string trim $line]] } {
    lappend kept $line
  }
}
close $source
if { [regexp {(^|[\s;\[])set_driving_cell\M} [join $kept "\n"]] } {
  puts "Error: set_driving_cell left in $model_sdc"
  exit 1
}
set target [open $model_sdc w]
puts $target [join $kept "\n"]
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${views_name}_$suffix $views_dir/${views_name}_$suffix.lib

# ==============================================================================
# views.tcl : timing model and parasitics at one corner
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corner  $::env(CORNER)
set out_dir $::env(VIEWS_DIR)
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Only this corner's libraries are read. With several corners in one session
# the model takes the slow corner's clock-to-output at every corner, which
# would hide hold misses at the chip. The macros have a typical view only.
set lib_dir $platform_dir/lib/NLDM
set lib_files {}
foreach tag $vt_tags {
  set vt [string map {SL SLVT L LVT} $tag]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend lib_files [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $macro_masters {
  lappend lib_files $lib_dir/$master.lib
}
foreach file $lib_files {
  read_liberty $file
}

read_db $::env(FINAL_DB)
source $flow_dir/parasitics.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set spef $out_dir/${design}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef  $spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The constraints are a copy of the functional mode without set_driving_cell,
# because the model would count that cell into every arc from an input.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

puts [format "views: %s worst slack, setup %.1f ps, hold %.1f ps" $corner \
  [worst_slack -max] [worst_slack -min]]

# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------

source $flow_dir/handoff_sdc.tcl

# ==============================================================================
# views.tcl : timing model and parasitics at one corner
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corner  $::env(CORNER)
set out_dir $::env(VIEWS_DIR)
file mkdir $out_dir

source $flow_dir/corner_libs.tcl
read_db $::env(FINAL_DB)
source $flow_dir/parasitics.tcl
source $flow_dir/routed_timing.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The SPEF is the extraction that the repair stage and sign-off read, with
# the platform's rules and the cut resistances of setRC.tcl.
file mkdir $out_dir/run
time_extracted $out_dir/run/$corner.spef
set spef $out_dir/${design}_$corner.spef
file rename -force $out_dir/run/$corner.spef $spef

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

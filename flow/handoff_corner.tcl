# ==============================================================================
# handoff_corner.tcl : hand-off constraints of one corner
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corner  $::env(CORNER)
set out_dir $::env(HANDOFF_DIR)
set spef    $::env(HANDOFF_SPEF)
file mkdir $out_dir

source $flow_dir/corner_libs.tcl
read_db $::env(HANDOFF_DB)
source $flow_dir/parasitics.tcl
source $flow_dir/handoff_sdc.tcl

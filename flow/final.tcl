# ==============================================================================
# final.tcl : routed and repaired layout as the hand-off database
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl
set out_dir $::env(LAYOUT_DIR)/final
file mkdir $out_dir

read_db $::env(LAYOUT_DIR)/eco/eco.odb
global_connect
check_placement

write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_verilog $out_dir/final.v

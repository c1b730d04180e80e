# ==============================================================================
# route.tcl : global route, repair, fill and detailed route
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl
set out_dir $::env(LAYOUT_DIR)/route
file mkdir $out_dir

read_db $::env(LAYOUT_DIR)/cts/cts.odb
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

source $flow_dir/modes.tcl

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------

global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -few_cells
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_options
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------------------

# Fill goes in ahead of the router, so that its wires respect the fill cells,
# and in every threshold flavour, because a gap takes the implant of its row.
set fillers {}
foreach tag $vt_tags {
  foreach cell $fill_cells {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_db  $out_dir/route.odb
write_def $out_dir/route.def

time_extracted $out_dir/route.spef
report_design_area
report_scene_slack $out_dir route
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  > $out_dir/route.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/route.electrical.rpt

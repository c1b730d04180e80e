# ==============================================================================
# cts.tcl : clock trees, then setup and hold repair
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl
set out_dir $::env(LAYOUT_DIR)/cts
file mkdir $out_dir

read_db $::env(LAYOUT_DIR)/place/placed.odb
read_sdc $::env(SDC)
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -no_inverters \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# The tree marks its trunk nets with a rule of double spacing. Those nets
# take double width as well, for less resistance on the long runs.
set trunk_layers [string map {- :} $clock_layers]
create_ndr -name clock_trunk -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets at double width and spacing"
source $flow_dir/scan_reorder.tcl

# ------------------------------------------------------------------------------
# Modes against the built tree
# ------------------------------------------------------------------------------

source $flow_dir/modes.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_scene_slack $out_dir cts
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  > $out_dir/cts.setup.rpt
report_checks -path_delay min -scenes {fast shift_fast capture_fast} -group_path_count 5 \
  -format full_clock_expanded > $out_dir/cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts.electrical.rpt

write_db  $out_dir/cts.odb
write_def $out_dir/cts.def

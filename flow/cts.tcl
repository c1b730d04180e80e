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
# Core clock plan
# ------------------------------------------------------------------------------

proc mux_cell {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "cts: no clock mux for $pattern"
}

source $flow_dir/clock_plan.tcl
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set plan_core_latest [plan_latest [plan_registers $root_out]]
set faster_leaves    [plan_speed_up $clock_leaves $clock_leaf_sizes]
set faster_clusters  [plan_speed_up $clock_clusters $clock_cluster_sizes]
set faster_taps      [plan_speed_up $clock_taps $clock_tap_sizes]
set plan_core_latest [plan_latest [plan_registers $root_out]]
puts [format "clock plan: latest register %.1f ps after %d leaf, %d cluster and %d tap steps up" \
  $plan_core_latest $faster_leaves $faster_clusters $faster_taps]
set resized_taps     [plan_balance $clock_taps $clock_tap_sizes]
set resized_clusters [plan_balance $clock_clusters $clock_cluster_sizes]
set resized_leaves   [plan_balance $clock_leaves $clock_leaf_sizes]
set delayed_clusters [plan_delay $clock_clusters $clock_delay_cell]
puts [format "clock plan: %d tap, %d cluster and %d leaf steps down to balance, %d clusters delayed" \
  $resized_taps $resized_clusters $resized_leaves $delayed_clusters]

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The core tree stands as planned, and the tree builder builds the ring
# tree from its mux, with a tree on each of its clock gates.
set ring_root [[plan_output [$block findInst [mux_cell $ring_mux_pattern]]] getNet]
set ring_nets [list [$ring_root getName]]
foreach iterm [plan_loads $ring_root] {
  if {[plan_gate [$iterm getInst]]} {
    lappend ring_nets [[[plan_output [$iterm getInst]] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $ring_nets -root_buf $clock_root_cell -buf_list $clock_cells -no_inverters \
  -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$cts_options
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Scan clock balanced between the domains
# ------------------------------------------------------------------------------

# In shift and capture scan_clk clocks both domains through their muxes, and
# the ring registers came out far from the core registers in time, so every
# path across needed hold cells. Buffers in front of the scan clock input of
# the earlier domain's mux bring the two means together in shift at the slow
# corner. They sit where only scan_clk passes, so functional timing keeps its
# tree as built.
source $flow_dir/modes.tcl
estimate_parasitics -placement

proc mean_scan_arrival {clock step} {
  set arrivals {}
  set index 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {$index % $step == 0} {
      with_output_to_variable text [list report_arrival -scene shift_slow -digits 3 $pin]
      if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no scan_clk arrival at [get_full_name $pin]"
      }
      lappend arrivals $late
    }
    incr index
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set core_mux [mux_cell $core_mux_pattern]
set ring_mux [mux_cell $ring_mux_pattern]
set scan_delays [dict create core 0 ring 0]
for {set round 0} {$round <= $scan_delays_most} {incr round} {
  set core_mean [mean_scan_arrival clk $core_sample_step]
  set ring_mean [mean_scan_arrival ring_clk 1]
  if {abs($ring_mean - $core_mean) <= $scan_delay_tolerance || $round == $scan_delays_most} {
    break
  }
  set side [expr {$ring_mean > $core_mean ? "core" : "ring"}]
  set mux  [expr {$side eq "core" ? $core_mux : $ring_mux}]
  insert_buffer -load_pins [get_pins "$mux/$scan_clock_pin"] -buffer_cell $scan_delay_cell \
    -buffer_name scan_delay -net_name scan_delay
  dict incr scan_delays $side
  estimate_parasitics -placement
}
puts [format "cts: scan_clk delayed by %d buffers to the core mux and %d to the ring mux; mean arrival in shift %.1f ps at the core, %.1f ps at the ring" \
  [dict get $scan_delays core] [dict get $scan_delays ring] $core_mean $ring_mean]

# The tree marks its trunk nets with a rule of double spacing. Those nets
# take double width as well, for less resistance on the long runs.
set trunk_layers [string map {- :} $clock_layers]
create_ndr -name clock_trunk -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" || [$net getName] in $clock_trunk_nets} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets at double width and spacing"
source $flow_dir/scan_reorder.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin {*}$hold_options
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

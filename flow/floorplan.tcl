# ==============================================================================
# floorplan.tcl : outline, rows, macros, taps, grid and pins
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl
set out_dir $::env(LAYOUT_DIR)/floorplan
file mkdir $out_dir

read_verilog $::env(NETLIST)
link_design $design

# ------------------------------------------------------------------------------
# Core size from the netlist
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was sized at RTL freeze and stays as it is: the later netlist
# fills the same core a little more.
lassign $core_size core_width core_height
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
source $flow_dir/parasitics.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f %%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
# Macros, taps, grid and pins
# ------------------------------------------------------------------------------

source $flow_dir/macros.tcl

tapcell -distance 25 \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

# ------------------------------------------------------------------------------
# Record and save
# ------------------------------------------------------------------------------

set record [open $out_dir/floorplan.rpt w]
puts $record [format "cell_area_um2      %.1f" $cell_area]
puts $record [format "macro_area_um2     %.1f" $macro_area]
puts $record [format "core_width_um      %.3f" $core_width]
puts $record [format "core_height_um     %.3f" $core_height]
puts $record [format "die_width_um       %.3f" $die_width]
puts $record [format "die_height_um      %.3f" $die_height]
puts $record [format "utilization_pct    %.2f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $record [format "macro %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  }
}
close $record

write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def

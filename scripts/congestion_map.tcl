# ==============================================================================
# congestion_map.tcl : global routing congestion of the clock tree stage's layout
# ==============================================================================

# OpenROAD's global router routes the clock tree stage's DEF with the flow's
# layers and adjustment, and its routing congestion heat map is written as
# CSV: one gcell a line, x0, y0, x1, y1 in um and the share of its capacity
# that the routes take, in percent. The macros' outlines go to a second file.
# It runs in openroad -gui, which fills the heat map.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
# One library sets the units that the wire values of setRC.tcl need.
read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib.gz]
read_def $::env(DEF)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_thread_count 4

global_route -allow_congestion
gui::dump_heatmap Routing $::env(HEATMAP)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(MACROS) w]
set die   [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] \
  [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "macro %.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $out

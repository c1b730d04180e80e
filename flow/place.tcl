# ==============================================================================
# place.tcl : scan stitch, timing-driven placement and repair
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl
set out_dir $::env(LAYOUT_DIR)/place
file mkdir $out_dir

read_db $::env(LAYOUT_DIR)/scan/scan.odb
read_sdc $::env(SDC)
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------------------

# The chains follow this placement's flop locations, so that the timed
# placement below sees their wires.
global_placement -density $place_density -random_seed $place_seed
source $flow_dir/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Timed placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

# The scan ports' own buffers go back to their pins, where the buffers of the
# other ports are put next.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  place_port_buffer $chain
}

# Every switching port gets a buffer of its own next to its pin. scan_en
# reaches every flop, so a fanout limit has the repair build its tree.
estimate_parasitics -placement
buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design
detailed_placement

# Setup repair on the legal placement with ideal clocks, then legal again;
# hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
set slvt  0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "vt: %d of %d cells SLVT, %.1f %%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $out_dir/placed.paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 100000 -format end > $out_dir/placed.ends.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# Static drop at the slow corner, fed along the M9 pins, with the macro powers
# that the drop analysis of the specification takes.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
  }
}
set_pdnsim_net_voltage -net VDD -voltage $slow_supply -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0 -corner slow
report_power -scene slow
analyze_power_grid -net VDD -corner slow -source_type STRAPS
analyze_power_grid -net VSS -corner slow -source_type STRAPS

# ------------------------------------------------------------------------------
# Worst path by unit
# ------------------------------------------------------------------------------

# The unit is the first level of the endpoint's instance name, a generate
# index dropped. Registers and gates of the top level and the ports form
# units of their own.
set worst   [dict create]
set count   [dict create]
set failing [dict create]
set ends [open $out_dir/placed.ends.rpt]
while {[gets $ends line] >= 0} {
  if {![regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required actual slack]} {
    continue
  }
  set name [string map {\\ {}} $pin]
  set inst [file dirname $name]
  if {![string match */* $name]} {
    set unit ports
  } elseif {[string match *.* $inst]} {
    set unit [lindex [split $inst .] 0]
    regsub {\[[0-9]+\]$} $unit {[*]} unit
  } else {
    set unit top
  }
  dict incr count $unit
  if {$slack < 0} {
    dict incr failing $unit
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 1]} {
    dict set worst $unit [list $pin $slack]
  }
}
close $ends

set units [open $out_dir/placed.units.rpt w]
puts $units [format "%-18s %9s %9s %9s  %s" unit endpoints failing slack endpoint]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] pin slack
  set failed [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts $units [format "%-18s %9d %9d %9.1f  %s" $unit [dict get $count $unit] $failed $slack $pin]
}
close $units
foreach unit [lsort [dict keys $worst]] {
  set pin [lindex [dict get $worst $unit] 0]
  set object [get_pins -quiet $pin]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $pin]
  }
  report_checks -path_delay max -scenes slow -to $object -fields {fanout} >> $out_dir/placed.units.rpt
}

# Reports of the layout tool's own, where the flow gives them
if {[info exists ::env(PLACE_REPORTS)]} {
  source $::env(PLACE_REPORTS)
}

write_db  $out_dir/placed.odb
write_def $out_dir/placed.def

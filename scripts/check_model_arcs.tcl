# ==============================================================================
# check_model_arcs.tcl : timing model against the netlist, arc by arc
# ==============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir  $views_dir/run
set listed_file [expr {[info exists ::env(ARCS_LISTED)] ? $::env(ARCS_LISTED) : "$root/scripts/model_arcs.listed"}]
set report_file [expr {[info exists ::env(ARCS_REPORT)] ? $::env(ARCS_REPORT) : "$work_dir/model_arcs_$corner.rpt"}]

set clock_periods {clk 900 ring_clk 5000}
set port_load     4
set case_ports    {test_mode scan_en}
set reset_ports   {rst_n ring_rst_n}
set least_limit   2.0
set share_limit   0.01

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "$failures checks failed"
    exit 1
  }
  puts "every check passed"
  exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set model_file   $views_dir/${design}_$corner.lib
set netlist_file $views_dir/$design.v
set spef_file    $views_dir/${design}_$corner.spef
set lef_file     $views_dir/$design.lef
foreach file [list $model_file $netlist_file $spef_file $lef_file $listed_file] {
  verdict [file readable $file] "input [file tail $file] readable"
}
if {$failures} {
  finish
}
file mkdir $work_dir [file dirname $report_file]

# One line per arc or group of arcs: port, clock, kind, edge (glob patterns),
# then the cause in words.
set listed {}
set in [open $listed_file]
foreach line [split [read $in] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S.*)$} $line -> port clock kind edge cause]} {
    lappend listed [list $port $clock $kind $edge $cause]
  } else {
    verdict 0 "list line without port, clock, kind, edge and cause: $line"
  }
}
close $in

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set lib_dir $platform_dir/lib/NLDM
foreach tag $vt_tags {
  set vt [string map {SL SLVT L LVT} $tag]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_liberty $model_file
set_cmd_units -time ps -capacitance fF

# OpenROAD links only cells that have a LEF master.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_lef $lef_file

# ------------------------------------------------------------------------------
# Model arcs
# ------------------------------------------------------------------------------

set cell [get_lib_cells -quiet ${design}_$corner/$design]
verdict [expr {[llength $cell] == 1}] "model ${design}_$corner/$design read"
if {$failures} {
  finish
}

set signals {}
set directions {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set members [list $port]
  if {[$port is_bus]} {
    set members {}
    set iterator [$port member_iterator]
    while {[$iterator has_next]} {
      lappend members [$iterator next]
    }
    $iterator finish
  }
  foreach member $members {
    set direction [get_property $member direction]
    if {$direction in {input output}} {
      lappend signals [$member name]
      dict set directions [$member name] $direction
    }
  }
}
$ports finish

# Arcs by {port clock kind edge}. Clock-to-output is read twice, late and
# early, because the model keeps the two in separate groups.
set arcs {}
set clock_arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set to [[$arc_set to] name]
  set from $to
  if {[$arc_set from] ne "NULL"} {
    set from [[$arc_set from] name]
  }
  set role [$arc_set role]
  foreach arc [$arc_set timing_arcs] {
    set edge [$arc to_edge_name]
    switch -- $role {
      setup - hold {
        dict set arcs [list $to $from $role $edge] {}
      }
      "Reg Clk to Q" {
        dict set arcs [list $to $from late $edge] {}
        dict set arcs [list $to $from early $edge] {}
      }
      default {
        dict set clock_arcs [list $to $from [string map {" " _} $role] $edge] {}
      }
    }
  }
}
set arcs [lsort [dict keys $arcs]]
set clock_arcs [lsort [dict keys $clock_arcs]]
verdict [expr {[llength $arcs] > 0}] "model has [llength $arcs] port arcs and [llength $clock_arcs] clock pin arcs"
set unknown [lsort -unique [lmap arc $arcs {expr {[dict exists $clock_periods [lindex $arc 1]] ? [continue] : [lindex $arc 1]}}]]
verdict [expr {![llength $unknown]}] "model arcs relate to clk and ring_clk only[expr {[llength $unknown] ? ", not $unknown" : ""}]"
if {$failures} {
  finish
}

# ------------------------------------------------------------------------------
# Test top
# ------------------------------------------------------------------------------

# The model alone in a top with the model's ports, as in the views check.
set buses {}
foreach name $signals {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict set buses $base [expr {[dict exists $buses $base] ? max($bit, [dict get $buses $base]) : $bit}]
  } else {
    dict set buses $name -1
  }
}
set top_file $work_dir/model_arcs_top_$corner.v
set out [open $top_file w]
puts $out "module check_top ([join [dict keys $buses] {, }]);"
dict for {base msb} $buses {
  set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
  set member [expr {$msb >= 0 ? "$base\[0\]" : $base}]
  puts $out "  [dict get $directions $member] $range$base;"
}
puts $out "  $design u_block ([join [lmap base [dict keys $buses] {string cat .$base ($base)}] {, }]);"
puts $out "endmodule"
close $out

# Every data port is timed against both clocks, so that a path of the netlist
# that the model lacks shows up as well as one that differs.
proc constrain {} {
  global clock_periods port_load case_ports
  dict for {clock period} $clock_periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_clock_groups -name domains -asynchronous {*}[concat {*}[lmap clock [dict keys $clock_periods] {list -group $clock}]]
  set_propagated_clock [all_clocks]
  foreach name $case_ports {
    set_case_analysis 0 [get_ports $name]
  }
  set skip [concat [dict keys $clock_periods] $case_ports]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skip || $name in {VDD VSS}} {
      continue
    }
    foreach clock [dict keys $clock_periods] {
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock -add_delay $port
      } else {
        set_output_delay 0 -clock $clock -add_delay $port
      }
    }
    if {[get_property $port direction] eq "output"} {
      set_load $port_load $port
    }
  }
}

# Setup is the period less the slack from an input at time zero, hold is the
# negative hold slack, and clock-to-output is the arrival at the output.
proc figure {port clock kind edge} {
  global clock_periods
  set delay [expr {$kind in {setup late} ? "max" : "min"}]
  if {$kind in {setup hold}} {
    set ends [find_timing_paths -path_delay $delay -from [get_clocks $clock] -${edge}_through [get_ports $port]]
  } else {
    set ends [find_timing_paths -path_delay $delay -from [get_clocks $clock] -${edge}_to [get_ports $port]]
  }
  set values {}
  foreach end $ends {
    set slack [get_property $end slack]
    switch -- $kind {
      setup { lappend values [expr {[dict get $clock_periods $clock] - $slack}] }
      hold  { lappend values [expr {-$slack}] }
      default { lappend values [get_property [lindex [get_property $end points] end] arrival] }
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [expr {$kind eq "early" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}

read_verilog $top_file
link_design check_top
set_cmd_units -time ps -capacitance fF
constrain

set model_figures {}
foreach arc $arcs {
  dict set model_figures $arc [figure {*}$arc]
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# The netlist is timed with the block as the top, with the test top's ports,
# clocks, delays and loads. In the test top the block's port nets lose their
# wires, because the parasitics join them to the block's pins and not to the
# ports that drive them (35 ps on ring_clk at SS).

# OpenROAD keeps the clock groups of the test top past a new link and then
# crashes in the path search, so they are removed first.
unset_clock_groups -asynchronous -name domains
delete_clock [all_clocks]
read_verilog $netlist_file
link_design $design
set_cmd_units -time ps -capacitance fF
read_spef $spef_file

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set partial   [regexp -inline {Found ([0-9]+) partially unannotated drivers} $annotation]
set unwired   [regexp -inline {Found ([0-9]+) unannotated drivers} $annotation]
verdict [expr {[llength $partial] == 2 && [lindex $partial 1] == 0}] \
  "every wired net of [file tail $spef_file] joined to its driver[expr {[llength $partial] == 2 ? ", [lindex $partial 1] partly" : ", count not read"}]"

# A driver without parasitics is harmless only where its net has no load.
set loaded {}
if {[llength $unwired] == 2} {
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
}
verdict [expr {[llength $unwired] == 2 && ![llength $loaded]}] \
  "[expr {[llength $unwired] == 2 ? [lindex $unwired 1] : "unread number of"}] drivers without parasitics, [llength $loaded] with loads[expr {[llength $loaded] ? ": [lrange $loaded 0 4]" : ""}]"

constrain

# The model keeps the hold false paths from the reset ports, which are given
# with -from alone. It keeps neither the reset bounds nor the crossing bounds
# (set_max_delay -ignore_clock_latency), so they are not set here.
set_false_path -hold -from [get_ports $reset_ports]

# Setup and hold carry the functional derates, clock-to-output carries none,
# and neither carries the clock uncertainty.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
foreach macro $macro_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

set netlist_figures {}
set extra {}
set input_ports  [lsort [lmap name $signals {expr {[dict get $directions $name] eq "input" ? $name : [continue]}}]]
set output_ports [lsort [lmap name $signals {expr {[dict get $directions $name] eq "output" ? $name : [continue]}}]]
set data_inputs  [lmap name $input_ports {expr {$name in [concat [dict keys $clock_periods] $case_ports] ? [continue] : $name}}]

proc time_netlist {ports kinds} {
  global clock_periods model_figures netlist_figures extra
  foreach port $ports {
    foreach clock [dict keys $clock_periods] {
      foreach kind $kinds {
        foreach edge {rise fall} {
          set arc [list $port $clock $kind $edge]
          set value [figure {*}$arc]
          if {[dict exists $model_figures $arc]} {
            dict set netlist_figures $arc $value
          } elseif {$value ne ""} {
            dict set extra $arc $value
          }
        }
      }
    }
  }
}
time_netlist $data_inputs {setup hold}
unset_timing_derate
time_netlist $output_ports {late early}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

proc cause {arc} {
  global listed
  foreach entry $listed {
    lassign $entry port clock kind edge cause
    if {[string match $port [lindex $arc 0]] && [string match $clock [lindex $arc 1]] &&
        [string match $kind [lindex $arc 2]] && [string match $edge [lindex $arc 3]]} {
      return $cause
    }
  }
  return ""
}

set rows {}
set failed_arcs {}
set listed_arcs {}
set untimed {}
set worst {}
foreach arc $arcs {
  set model   [dict get $model_figures $arc]
  set netlist [expr {[dict exists $netlist_figures $arc] ? [dict get $netlist_figures $arc] : ""}]
  set reason  [cause $arc]
  if {$model eq "" || $netlist eq ""} {
    set difference ""
    set limit ""
    set result [expr {$reason ne "" ? "listed" : "untimed"}]
    if {$reason eq ""} {
      lappend untimed $arc
    }
  } else {
    set difference [expr {$netlist - $model}]
    set limit [expr {max($least_limit, $share_limit * abs($model))}]
    lappend worst [list [expr {abs($difference)}] $arc]
    if {abs($difference) <= $limit} {
      set result pass
    } elseif {$reason ne ""} {
      set result listed
      lappend listed_arcs [list $arc $difference $reason]
    } else {
      set result FAIL
      lappend failed_arcs [list $arc $difference $limit]
    }
  }
  lappend rows [list {*}$arc $model $netlist $difference $limit $result]
}
foreach arc $clock_arcs {
  set reason [cause $arc]
  lappend rows [list {*}$arc "" "" "" "" [expr {$reason ne "" ? "listed" : "untimed"}]]
  if {$reason eq ""} {
    lappend untimed $arc
  }
}
dict for {arc value} $extra {
  set reason [cause $arc]
  lappend rows [list {*}$arc "" $value "" "" [expr {$reason ne "" ? "listed" : "extra"}]]
}
set extra_arcs [lmap arc [dict keys $extra] {expr {[cause $arc] ne "" ? [continue] : $arc}}]
set worst [lsort -real -decreasing -index 0 $worst]
set unlisted [lmap item $worst {expr {[cause [lindex $item 1]] eq "" ? $item : [continue]}}]
set unused [lmap entry $listed {
  lassign $entry port clock kind edge
  set hits 0
  foreach row $rows {
    if {[string match $port [lindex $row 0]] && [string match $clock [lindex $row 1]] &&
        [string match $kind [lindex $row 2]] && [string match $edge [lindex $row 3]]} {
      incr hits
    }
  }
  expr {$hits ? [continue] : [lrange $entry 0 3]}
}]

proc arc_text {arc} {
  lassign $arc port clock kind edge
  return "$port $kind $edge at $clock"
}
proc number {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.2f $value]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out [open $report_file w]
puts $out "Model [file tail $model_file] against [file tail $netlist_file] with [file tail $spef_file]"
puts $out "Limit: the larger of $least_limit ps and [expr {100 * $share_limit}]% of the model's figure"
puts $out ""
puts $out [format "%-18s %-9s %-24s %-5s %10s %10s %9s %7s  %s" port clock kind edge model netlist difference limit result]
foreach row $rows {
  lassign $row port clock kind edge model netlist difference limit result
  puts $out [format "%-18s %-9s %-24s %-5s %10s %10s %9s %7s  %s" $port $clock $kind $edge \
    [number $model] [number $netlist] [number $difference] [number $limit] $result]
}
puts $out ""
if {[llength $worst]} {
  lassign [lindex $worst 0] largest arc
  puts $out [format "Largest difference: %.2f ps (%s)" $largest [arc_text $arc]]
}
if {[llength $unlisted]} {
  lassign [lindex $unlisted 0] largest arc
  puts $out [format "Largest difference of an arc not listed: %.2f ps (%s)" $largest [arc_text $arc]]
}
puts $out "Worst arcs:"
foreach item [lrange $worst 0 2] {
  lassign $item size arc
  puts $out [format "  %-40s %8.2f ps  model %.2f, netlist %.2f" [arc_text $arc] $size \
    [dict get $model_figures $arc] [dict get $netlist_figures $arc]]
}
puts $out ""
puts $out "Listed arcs beyond the limit:"
foreach item $listed_arcs {
  lassign $item arc difference reason
  puts $out [format "  %-40s %8.2f ps  %s" [arc_text $arc] $difference $reason]
}
close $out

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

set compared [llength $worst]
verdict [expr {$compared > 0}] "$compared arcs of the $corner model timed on the model and on the netlist"
verdict [expr {![llength $untimed]}] "every model arc timed or listed[expr {[llength $untimed] ? ", [llength $untimed] not: [join [lmap arc [lrange $untimed 0 4] {arc_text $arc}] {, }]" : ""}]"
verdict [expr {![llength $extra_arcs]}] "no netlist path without a model arc[expr {[llength $extra_arcs] ? ", [llength $extra_arcs] found: [join [lmap arc [lrange $extra_arcs 0 4] {arc_text $arc}] {, }]" : ""}]"
verdict [expr {![llength $unused]}] "every list entry names an arc[expr {[llength $unused] ? ", not: [join [lrange $unused 0 4] {, }]" : ""}]"

if {[llength $worst]} {
  lassign [lindex $worst 0] largest arc
  puts [format "      largest difference %.2f ps, %s" $largest [arc_text $arc]]
  foreach item [lrange $worst 0 2] {
    lassign $item size arc
    puts [format "      %-40s model %9.2f ps, netlist %9.2f ps" [arc_text $arc] \
      [dict get $model_figures $arc] [dict get $netlist_figures $arc]]
  }
}
if {[llength $unlisted]} {
  lassign [lindex $unlisted 0] largest arc
  puts [format "      largest difference of an arc not listed %.2f ps, %s" $largest [arc_text $arc]]
}
puts "      [llength $listed_arcs] listed arcs beyond the limit"
set shown 0
foreach item $failed_arcs {
  lassign $item arc difference limit
  if {[incr shown] > 10} {
    break
  }
  verdict 0 [format "%s differs by %.2f ps, limit %.2f ps" [arc_text $arc] $difference $limit]
}
verdict [expr {![llength $failed_arcs]}] "[expr {$compared - [llength $failed_arcs]}] of $compared arcs within the limit or listed; report in $report_file"

finish

# ==============================================================================
# clock_arrivals.tcl : macro and register clock arrivals at one corner
# ==============================================================================

# Reads the final layout with the hand-off views of one corner, its SPEF and
# its functional constraints, which need no other file.
set platform_dir /opt/orfs/flow/platforms/asap7
set corner       $::env(CORNER)
set views_dir    $::env(VIEWS_DIR)
set macro_names  {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}

# ------------------------------------------------------------------------------
# Layout and libraries
# ------------------------------------------------------------------------------

suppress_message STA 1212
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}

set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}

read_def $::env(DEF)
read_spef $views_dir/pdcp_rx_reorder_$corner.spef
read_sdc $views_dir/func_$corner.sdc
set_propagated_clock [all_clocks]
report_wns > /dev/null

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

proc summary {label pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL  no arrival at [get_full_name $pin]"
      exit 1
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL  no pin for $label"
    exit 1
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%-28s %6d pins  %7.1f to %7.1f ps, mean %7.1f ps" $label [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] $mean]
}

proc largest_slew {label pins} {
  set slews {}
  foreach pin $pins {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew]} {
      puts "FAIL  no slew at [get_full_name $pin]"
      exit 1
    }
    lappend slews $slew
  }
  puts [format "%-28s %6d pins  largest slew %7.1f ps" $label [llength $slews] [tcl::mathfunc::max {*}$slews]]
}

set macro_clock_pins {}
foreach cell [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      lappend macro_clock_pins $pin
    }
  }
}

puts "clock arrivals at $corner, latest rising edge, from the clk pin"
summary "registers of clk" [all_registers -clock clk -edge_triggered -clock_pins]
summary "macro clock pins" $macro_clock_pins

puts "clock slews at $corner, rising edge"
largest_slew "registers of clk" [all_registers -clock clk -edge_triggered -clock_pins]
largest_slew "macro clock pins" $macro_clock_pins

# ==============================================================================
# pins.tcl : port sides and the south edge order
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

proc bus {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $prefix [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------

# The packet engine's order, west to east, each stream in a span of the edge
# that follows its pin count.
set streams {}
foreach stream {in upd dlv rel} {
  set valid [bus ${stream}_valid]
  set data  [bus "${stream}_data\\\[*\\\]"]
  set ready [bus ${stream}_ready]
  lappend streams [concat $valid $data $ready]
}
set south_pins 0
foreach names $streams {
  incr south_pins [llength $names]
}
set span_per_pin [expr {($die_width - 2 * $south_margin) / $south_pins}]
set x $south_margin
set pin_spacing [expr {floor(90.0 * $span_per_pin) / 100.0}]
foreach names $streams {
  set x_end [expr {$x + $span_per_pin * [llength $names]}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $x $x_end]
  set_io_pin_constraint -pin_names $names -group -order
  set x $x_end
}

# ------------------------------------------------------------------------------
# Ring and scan
# ------------------------------------------------------------------------------

lassign $side_pin_span side_from side_to
set west_pins [concat [bus ring_clk] [bus ring_rst_n] [bus ring_in_valid] \
                      [bus "ring_in_data\\\[*\\\]"] [bus "scan_in\\\[*\\\]"]]
set east_pins [concat [bus ring_out_valid] [bus "ring_out_data\\\[*\\\]"] [bus "scan_out\\\[*\\\]"]]
set_io_pin_constraint -pin_names $west_pins -region "left:$side_from-$side_to"
set_io_pin_constraint -pin_names $east_pins -region "right:$side_from-$side_to"

# ------------------------------------------------------------------------------
# Clock, reset and test
# ------------------------------------------------------------------------------

set north_pins [concat [bus clk] [bus rst_n] [bus scan_clk] [bus scan_en] [bus test_mode]]
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.3f-%.3f" \
  [expr {$centre - $north_pin_span / 2}] [expr {$centre + $north_pin_span / 2}]]

set sided [llength [concat {*}$streams $west_pins $east_pins $north_pins]]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$sided != $ports} {
  error "$sided of $ports ports have a side"
}

# Pins spread over their spans, so that the streams' wires leave the edge
# at about the pitch of the bus rather than packed at two tracks.
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance $pin_spacing

# ==============================================================================
# abstract.tcl : LEF abstract and netlist of the routed block
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(VIEWS_DIR)
file mkdir $out_dir

read_db $::env(LAYOUT_DIR)/final/final.odb

write_verilog $out_dir/$design.v

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# The M8 and M9 straps are both wires and supply pins. Their wires, with the
# vias up to them, are taken out of this session's copy of the layout, which
# is never saved, so that M8 and M9 hold the pins alone and the abstract does
# not block them.
set block  [ord::get_db_block]
set layers {M8 M9}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in $layers} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}

set pins 0
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in $layers} {
          incr pins
        }
      }
    }
  }
}
if {$pins == 0} {
  error "no supply pins on $layers"
}
puts "abstract: $pins supply pin shapes on $layers, $removed strap shapes left out"

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses below M8 is blocked over the whole outline,
# so the chip routes nothing across the block on M1 to M7.
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

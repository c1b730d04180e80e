# ==============================================================================
# layout_image.tcl : instance boxes of a placed layout, by unit
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF)

# One line a box in microns: kind, unit, x0, y0, x1, y1. The unit is the first
# level of the instance name, with the generate index dropped. Only registers
# and clock gates keep their unit's name through synthesis, so other cells
# count as logic. Taps and supply pins are left out.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set boxes [open $::env(BOXES) w]
proc line {kind unit box} {
  global boxes dbu
  puts $boxes [format "%s %s %.3f %.3f %.3f %.3f" $kind $unit \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
line die die [$block getDieArea]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set unit [lindex [split $name ./] 0]
  if {[regexp {^g_([a-z_]+)\[} $unit -> group]} {
    set unit u_$group
  }
  if {![string match u_* $unit]} {
    set unit top
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    continue
  }
  if {[$master isBlock]} {
    line macro $unit [$inst getBBox]
  } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    line cell $unit [$inst getBBox]
  } else {
    line cell logic [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      line pin [$bterm getName] $box
    }
  }
}
close $boxes

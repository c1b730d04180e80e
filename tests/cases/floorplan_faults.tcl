# ==============================================================================
# floorplan_faults.tcl : placed layout with known floorplan and scan faults
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# A logic cell one micron east of the first macro, inside its halo
set macro {}
set cell  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$macro eq "" && [$master isBlock]} {
    set macro $inst
  }
  if {$cell eq "" && [$master getType] eq "CORE" && [string match NAND2* [$master getName]]} {
    set cell $inst
  }
}
set box [$macro getBBox]
$cell setLocation [expr {[$box xMax] + $dbu}] [$box yMin]
puts "fault: [$cell getName] moved into the halo of [$macro getName]"

# The first macro turned upside down
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus FIRM
puts "fault: [$macro getName] set to MX"

# An ingress pin and a release pin trade places on the south edge
set ingress [lindex [[$block findBTerm {in_data[0]}] getBPins] 0]
set release [lindex [[$block findBTerm {rel_data[0]}] getBPins] 0]
set ingress_box [lindex [$ingress getBoxes] 0]
set release_box [lindex [$release getBoxes] 0]
set ingress_shape [list [$ingress_box getTechLayer] [$ingress_box xMin] [$ingress_box yMin] [$ingress_box xMax] [$ingress_box yMax]]
set release_shape [list [$release_box getTechLayer] [$release_box xMin] [$release_box yMin] [$release_box xMax] [$release_box yMax]]
odb::dbBox_destroy $ingress_box
odb::dbBox_destroy $release_box
odb::dbBox_create $ingress {*}$release_shape
odb::dbBox_create $release {*}$ingress_shape
puts "fault: in_data\[0\] and rel_data\[0\] swapped"

# One chain cut at the scan input of some flop
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "fault: chain cut at [$inst getName]"
    break
  }
}

# One scan link through an inverter, which turns the rest of its chain over
set master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set link [[$inst findITerm SI] getNet]
  if {$link eq "NULL"} {
    continue
  }
  set source ""
  foreach iterm [$link getITerms] {
    if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq ""} {
    continue
  }
  set inverter [odb::dbInst_create $block $master scan_fault_inverter]
  set turned   [odb::dbNet_create $block scan_fault_net]
  [$inverter findITerm A] connect $link
  [$inverter findITerm Y] connect $turned
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $turned
  set box [$inst getBBox]
  $inverter setLocation [$box xMin] [$box yMin]
  $inverter setPlacementStatus PLACED
  puts "fault: scan link from [$source getName] to [$inst getName] through an inverter"
  break
}

write_def $::env(OUT)

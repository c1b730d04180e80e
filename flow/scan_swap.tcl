# ==============================================================================
# scan_swap.tcl : functional flops to scan flops
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl
set out_dir $::env(LAYOUT_DIR)/scan
file mkdir $out_dir

read_db $::env(LAYOUT_DIR)/floorplan/floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The kit's scan flops have no asynchronous reset, so the reset
# synchronizers' flops keep their own cells and stay off the chains. Every
# scan flop is LVT, since flops stay out of SLVT. SI stays open until
# the chains are stitched after the first global placement.
set swapped  0
set kept     {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> base tag]} {
    continue
  }
  set excluded [expr {![dict exists $scan_map $base]}]
  foreach pattern $scan_excluded {
    set excluded [expr {$excluded || [string match $pattern $base]}]
  }
  if {$excluded} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_map $base]_ASAP7_75t_$scan_vt"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name   [$inst getName]
  set nets   {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

puts "scan: $swapped flops swapped, [llength $kept] kept"
foreach name $kept {
  puts "scan: kept $name"
}

write_db  $out_dir/scan.odb
write_def $out_dir/scan.def

# =============================================================================
# synth.tcl : gatesyn synthesis of the reorder engine
# =============================================================================

# Words from tools.mk, as name=value
foreach word $argv {
    regexp {^([^=]+)=(.*)$} $word -> name value
    set option($name) $value
}
set top      $option(top)
set out      $option(out)
set platform $option(platform)

set_thread_count $option(threads)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Slow corner only. LVT comes first and holds every flop and clock gate, SLVT
# adds faster twins of the logic cells alone, and the macros come last
# because the first file sets the units. Synthesis prices an SLVT cell above
# its LVT twin for its leakage, so SLVT goes only where slack needs it.
set lib_dir $platform/lib/NLDM
set libraries [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/fakeram_256x64.lib \
    $lib_dir/fakeregfile_128x64.lib \
    $lib_dir/fakeram7_256x32.lib]
read_liberty $libraries

set listing [open $out/libraries.txt w]
puts $listing [join $libraries \n]
close $listing

# Cells kept out
# The platform bars the fractional drives (xp) to ease congestion.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop stays swappable.
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L}

# Scan flops go in after the floorplan, not here.
set_dont_use {SDF*}

# ICGx1 is the only clock gate, as in the RTL wrapper.
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# -----------------------------------------------------------------------------
# Wires
# -----------------------------------------------------------------------------

read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef \
    $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeram7_256x32.lef]
flow_source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The clock mux wrapper is read from its stand-in, which netlist_edit.tcl
# turns back into the RTL's mux after synthesis.
set sources [lsearch -all -inline -not $option(rtl) */clock_mux.sv]
lappend sources [file dirname [info script]]/clock_mux_stand_in.sv
read_rtl -top $top -parameter NUM_WALKERS=$option(num_walkers) -ignore_assertions {*}$sources

set_reset_inputs {rst_n ring_rst_n}

# Registers pair by name with the RTL for the equivalence checker and for
# the scan swap, and each stores its own value, never the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred clock gates use the RTL's ICGx1, for register groups of four bits
# and more with a common enable. Registers behind an RTL clock gate get none,
# to keep the tree at one gate level.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -not_behind_gates

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $option(sdc)

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are taken as ideal here. An estimated tree would give inputs its
# depth and take it from outputs.
set_clock_latency 0 [all_clocks]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -effort $option(effort) -stages $out/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_netlist $out/gates.v
write_hints $out/hints
write_register_record $out/registers.tsv

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt

# SLVT share of the standard cells, which is held to 28%
set standard 0
set slvt 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} continue
    incr standard
    if {[string match *_SL $master]} { incr slvt }
}
set share [open $out/vt_share.txt w]
puts $share "standard cells $standard"
puts $share "slvt cells     $slvt"
puts $share [format "slvt share     %.1f%%" [expr {100.0 * $slvt / $standard}]]
close $share

# ==============================================================================
# load.tcl : technology, cell views and corners for every stage
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Hold repair and the tree builder take options of the router's own from the
# make include of the tools, and none under another router.
set hold_options [expr {[info exists ::env(HOLD_OPTIONS)] ? $::env(HOLD_OPTIONS) : {}}]
set cts_options  [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : {}}]

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# The macros have a typical view only, so it serves both corners; the
# constraints derate those instances.
set lib_dir $platform_dir/lib/NLDM
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  set lib_files($corner) {}
  foreach tag $vt_tags {
    set vt [string map {SL SLVT L LVT} $tag]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend lib_files($corner) [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib.gz]
    }
    lappend lib_files($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend lib_files($corner) $lib_dir/$master.lib
  }
  foreach file $lib_files($corner) {
    read_liberty -corner $corner $file
  }
}

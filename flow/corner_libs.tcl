# ==============================================================================
# corner_libs.tcl : cell and macro views of one corner
# ==============================================================================

# Only this corner's libraries are read. With several corners in one session
# the model takes the slow corner's clock-to-output at every corner, which
# would hide hold misses at the chip. The macros have a typical view only.
set lib_dir $platform_dir/lib/NLDM
set lib_files {}
foreach tag $vt_tags {
  set vt [string map {SL SLVT L LVT} $tag]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend lib_files [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $macro_masters {
  lappend lib_files $lib_dir/$master.lib
}
foreach file $lib_files {
  read_liberty $file
}

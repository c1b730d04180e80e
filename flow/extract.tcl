# ==============================================================================
# extract.tcl : routed parasitics by the open extractor
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(EXTRACT_THREADS)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(EXTRACT_DEF)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance. The values are those of the
# platform's setRC.tcl, passed on from the session that wrote the DEF.
dict for {layer ohms} $::env(EXTRACT_CUTS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

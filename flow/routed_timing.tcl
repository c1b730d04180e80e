# ==============================================================================
# routed_timing.tcl : extraction and slack of a routed layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The router's own extraction reads about 9% more capacitance than sign-off
# on signal nets, which put hold 2.5 to 4.4 ps above sign-off, so the layout is
# extracted in openroad as sign-off extracts it. The one SPEF serves every
# scene, since the rules hold one model.
proc time_extracted {spef} {
  global flow_dir threads
  set def [file rootname $spef].def
  write_def $def
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  set ::env(EXTRACT_DEF)     $def
  set ::env(EXTRACT_SPEF)    $spef
  set ::env(EXTRACT_CUTS)    $cuts
  set ::env(EXTRACT_THREADS) $threads
  file delete $spef
  exec openroad -no_splash -no_init -exit $flow_dir/extract.tcl > [file rootname $spef].extract.log 2>@1
  file delete $def
  if {![file exists $spef]} {
    error "no SPEF from the extraction, see [file rootname $spef].extract.log"
  }
  read_spef $spef
}

# ------------------------------------------------------------------------------
# Slack by scene
# ------------------------------------------------------------------------------

# Worst slack and its sum over failing endpoints, for each scene and check,
# from a list of every endpoint in the stage's folder. Returns the worst slack
# by scene and check, as scene,max and scene,min. A scene with no timed
# endpoint is an error.
proc report_scene_slack {folder stage {scenes {slow fast shift_slow shift_fast capture_slow capture_fast}}} {
  set result [dict create]
  foreach scene $scenes {
    foreach check {max min} {
      set file $folder/$stage.$scene.$check.rpt
      report_checks -path_delay $check -scenes $scene -group_path_count 100000 -format end > $file
      set worst {}
      set total 0.0
      set ends [open $file]
      while {[gets $ends line] >= 0} {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
          set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
          set total [expr {$total + min($slack, 0.0)}]
        }
      }
      close $ends
      if {$worst eq ""} {
        error "no timed endpoint in $file"
      }
      dict set result $scene,$check $worst
      puts [format "slack: %-10s %s worst %8.1f ps, total %10.1f ps" $scene \
        [expr {$check eq "max" ? "setup" : "hold "}] $worst $total]
    }
  }
  return $result
}

# Stage summary

set stage_start [clock seconds]

# Write the figures of a stage
# Setup is read at the slow corner and hold at the fast one; extra holds figures only the stage knows, such as overflow or DRC count.
proc stage_summary {stage {extra {}}} {
  global build_dir stage_start
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create stage $stage runtime_s [expr {[clock seconds] - $stage_start}]]

  foreach {name delay scene} {setup max ss hold min ff} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
    tee -quiet -variable tns_log [list report_tns -$delay -digits 1]
    regexp {tns \S+ ([-0-9.]+)} $tns_log -> tns
    dict set figures ${name}_wns_ps [format %.1f $worst]
    dict set figures ${name}_tns_ps $tns
  }

  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  dict set figures cells $cells
  dict set figures cell_area_um2 [format %.1f $cell_area]
  dict set figures utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  dict set figures slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
  set figures [dict merge $figures $extra]

  set file [open $build_dir/reports/${stage}_summary.rpt w]
  dict for {key value} $figures {
    puts $file [format "%-18s %s" $key $value]
    puts "$stage: $key $value"
  }
  close $file
}

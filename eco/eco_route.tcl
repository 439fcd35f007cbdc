# margao_etm functional ECO on the routed block: route the touched nets

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
set eco_route_rounds 4
file mkdir $reports
set_thread_count $threads

proc eco_fail {text} {
  puts "eco: FAIL, $text"
  exit 1
}

read_db $eco_dir/eco_placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# Read what the place stage changed
foreach name [split [string trim [read [open $eco_dir/placed_nets.txt]]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "the place stage touched net $name, which is not in $eco_dir/eco_placed.odb"
  }
  touch $net
}
set new_names {}
foreach line [split [string trim [read [open $eco_dir/new_cells.txt]]] "\n"] {
  set name [lindex [split $line " "] 0]
  if {[$block findInst $name] eq "NULL"} {
    eco_fail "new cell $name is not in $eco_dir/eco_placed.odb"
  }
  dict set new_names $name 1
}
puts "eco: [dict size $touched] nets touched by the place stage, [dict size $new_names] new cells"

# Add the nets that run over the new cells
# A kept M1 or M2 wire across a new cell's footprint shorts to its pins and obstructions, and the router did not move
# such wires on its own, so their nets are rerouted too. Nets that the removal of dead cells took out are skipped.
exec python3 eco/nets_over_cells.py $build_dir/6_final.def $eco_dir/new_cells.txt $eco_dir/nets_over_cells.txt >@ stdout
set over 0
foreach name [split [string trim [read [open $eco_dir/nets_over_cells.txt]]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $touched $name]} {
    incr over
  }
  touch $net
}
puts "eco: $over more nets to reroute because they run over new cells"

# Route in a scratch session, then clean up with every net routable
# The touched nets' wires are destroyed and the patched block is written as DEF. eco/scratch_route.py reads it, holds
# every other net's wires as special shapes, routes the touched nets globally and in detail, and writes its DEF and
# the touched nets' guides; eco/splice_def.py splices the touched nets back into the patched block. So no kept wire
# moves, and the detailed router works on the touched nets alone. That router does not hold its routes to corner
# spacing and end-of-line keep-out against special shapes, so eco/cleanup_route.py reads the spliced block, with
# every net a regular net and the touched nets' guides, and runs the detailed router again from that wiring. Kept
# nets that the cleanup rewires are counted as rerouted.
set route_dir $eco_dir/route
file mkdir $route_dir
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]

proc scratch_route {round} {
  global block touched route_dir reports lefs threads min_signal_layer max_signal_layer min_clock_layer \
    max_clock_layer grt_layer_adjustments droute_end_iteration
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set names [open $route_dir/touched_$round.txt w]
  puts $names [join [lsort [dict keys $touched]] "\n"]
  close $names
  write_def $route_dir/patched_$round.def
  set lef_file [open $route_dir/lefs.txt w]
  puts $lef_file [join $lefs "\n"]
  close $lef_file
  set commands [open $route_dir/route_$round.tcl w]
  puts $commands "set_thread_count $threads"
  puts $commands "set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer"
  foreach {layer adjustment} $grt_layer_adjustments {
    puts $commands "set_global_routing_layer_adjustment $layer $adjustment"
  }
  puts $commands "global_route -congestion_report_file $reports/eco_congestion_$round.rpt -verbose"
  puts $commands "detailed_route -droute_end_iter $droute_end_iteration -output_drc $reports/eco_drc_$round.rpt -verbose 1"
  close $commands
  return [catch {exec openroad -python -no_init -exit eco/scratch_route.py $route_dir/lefs.txt \
    $route_dir/patched_$round.def $route_dir/touched_$round.txt $route_dir/route_$round.tcl \
    $route_dir/routed_$round.def $route_dir/guides_$round.txt > $reports/eco_route_$round.log 2>@1}]
}

# Clean one pass in a session where the round's scratch-routed nets and the kept nets of the markers are regular,
# or, from the second pass on, only the nets of the remaining markers
proc cleanup_route {round tag current pass} {
  global route_dir reports threads min_signal_layer max_signal_layer min_clock_layer max_clock_layer \
    droute_end_iteration cleanup_kept
  set names [open $route_dir/kept_$tag.txt w]
  puts $names [join [lsort [dict keys $cleanup_kept]] "\n"]
  close $names
  set commands [open $route_dir/cleanup_$tag.tcl w]
  puts $commands "set_thread_count $threads"
  puts $commands "set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer"
  puts $commands "detailed_route -droute_end_iter $droute_end_iteration -output_drc $reports/eco_cleanup_$tag.rpt -verbose 1"
  close $commands
  if {$pass == 1} {
    set routed $route_dir/touched_$round.txt
    set guides $route_dir/guides_$round.txt
  } else {
    set routed $route_dir/none.txt
    close [open $routed w]
    set guides -
  }
  return [catch {exec openroad -python -no_init -exit eco/cleanup_route.py $route_dir/lefs.txt $current \
    $routed $guides $route_dir/kept_$tag.txt $route_dir/cleanup_$tag.tcl \
    $route_dir/cleaned_$tag.def > $reports/eco_cleanup_$tag.log 2>@1}]
}

# Send the net of each pin that a router's DRT-1231 names (a pin without an access point) to the next round
proc touch_pins_without_access {log} {
  global block
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
  set freed 0
  foreach {line pin} $pins {
    set cut [string last / $pin]
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$cut - 1}]]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    }
    if {$inst eq "NULL"} {
      eco_fail "DRT-1231 names $pin, whose cell is not in the block"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [$net isSpecial]} {
      eco_fail "DRT-1231 names $pin, which has no signal net"
    }
    if {![dict exists $::touched [$net getName]]} {
      touch $net
      incr freed
    }
    puts "eco: pin $pin has no access point, its net [$net getName] is rerouted"
  }
  return $freed
}

proc write_record {} {
  global eco_dir touched
  set net_file [open $eco_dir/rerouted_nets.txt w]
  puts $net_file [join [lsort [dict keys $touched]] "\n"]
  close $net_file
  set record [open $eco_dir/eco_changes.txt w]
  puts -nonewline $record [read [open $eco_dir/eco_placed_changes.txt]]
  puts $record "rerouted [dict size $touched]"
  close $record
}

# Add the nets that the patch's markers name to the cleanup's regular nets
# The markers file has a box, layer and kind, then the nets, on each line. The scratch-routed nets are left out when
# they are regular anyway (the first pass). Returns the number of nets added.
proc add_marker_nets {boxes scratch_nets} {
  global block cleanup_kept
  set added 0
  foreach line [split [string trim [read [open $boxes]]] "\n"] {
    # split, not list parsing, keeps the backslashes of escaped names
    foreach name [lrange [split [string trim $line] " "] 6 end] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial]} continue
      set name [$net getName]
      if {[dict exists $scratch_nets $name] || [dict exists $cleanup_kept $name]} continue
      dict set cleanup_kept $name 1
      incr added
    }
  }
  return $added
}

# Splice a round's routed nets into the patched block
proc splice_round {round} {
  global route_dir
  exec python3 eco/splice_def.py $route_dir/patched_$round.def $route_dir/routed_$round.def \
    $route_dir/touched_$round.txt $route_dir/spliced_$round.def >@ stdout
}

# Read a spliced block back and check the patch's area
# Every kept wire and every touched net of two or more pins must come back with a wire. The router's checker then
# runs over the box of the new cells and the touched nets of at most 40 pins, 1 um wider.
proc check_round {tag spliced} {
  global block touched route_dir reports eco_dir new_names
  set held_wires 0
  set multi_pin 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      incr held_wires
    } elseif {[dict exists $touched [$net getName]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr multi_pin
    }
  }
  set boxes {}
  foreach name [dict keys $new_names] {
    lappend boxes [[$block findInst $name] getBBox]
  }
  foreach net [dict values $touched] {
    if {[llength [$net getITerms]] <= 40} {
      lappend boxes [$net getTermBBox]
    }
  }
  set xl 1e12
  set yl 1e12
  set xh -1e12
  set yh -1e12
  foreach box $boxes {
    set xl [expr {min($xl, [$box xMin])}]
    set yl [expr {min($yl, [$box yMin])}]
    set xh [expr {max($xh, [$box xMax])}]
    set yh [expr {max($yh, [$box yMax])}]
  }
  set margin [expr {[$block getDbUnitsPerMicron]}]
  exec env ECO_SPLICED=$spliced ECO_ROUTED=$route_dir/routed_$tag.odb \
    "ECO_WIRED=[expr {$held_wires + $multi_pin}] [expr {$held_wires + [dict size $touched]}]" \
    "ECO_CHECK_BOX=[expr {int($xl) - $margin}] [expr {int($yl) - $margin}] [expr {int($xh) + $margin}] [expr {int($yh) + $margin}]" \
    ECO_CHECK_REPORT=$reports/eco_check_$tag.rpt \
    openroad -no_init -exit eco/eco_read_routed.tcl >@ stdout 2>@ stderr
}

# Judge the markers and route again
# A round routes the touched nets in the scratch session, splices them and checks the patch's area. Where markers of
# the patch (a short, or a marker on a rerouted net or a new cell) remain, up to six cleanup passes follow, each
# spliced and checked again (see cleanup_route for which nets each makes routable, and eco/splice_def.py for the
# router's patches that the splice leaves out); the stage fails if markers
# remain after them. A DRT-1231 (a pin without an access point) in either router sends that pin's net to a new round.
# Markers between held wires alone are the release 1.1 block's, and are left to sign-off.
# The checker works in tiles of seven gcells from the die's origin; single-net markers at their edges and two-net
# markers across them are false ones (eco/check_markers.py).
set grid_x [[$block getGCellGrid] getGridX]
set check_tile [expr {7.0 * ([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]
proc judge {report tag} {
  global eco_dir reports check_tile
  return [expr {![catch {exec python3 eco/check_markers.py $report $eco_dir/rerouted_nets.txt \
    $eco_dir/eco_changes.txt $reports/eco_markers_$tag.txt $check_tile >@ stdout 2>@ stderr}]}]
}
set eco_cleanup_passes 6
# A patch farther than this (um) from the pass's markers and from its net's other changes is not spliced
set eco_patch_near 1.0
set route_start [clock seconds]
set clean 0
for {set round 1} {!$clean} {incr round} {
  if {$round > $eco_route_rounds} {
    eco_fail "no clean route after [expr {$round - 1}] rounds, see $report"
  }
  set report $reports/eco_route_$round.log
  set status [scratch_route $round]
  set log [read [open $report]]
  foreach line [split $log "\n"] {
    if {[string match "scratch:*" $line]} {
      puts "eco: round $round, [string range $line 9 end]"
    }
  }
  if {$status} {
    if {![touch_pins_without_access $log]} {
      eco_fail "the scratch route of round $round failed, see $report"
    }
    continue
  }
  set violations [regexp -all -line {^\s*violation type:} [read [open $reports/eco_drc_$round.rpt]]]
  write_record
  puts "eco: round $round, $violations markers in the scratch route after [expr {[clock seconds] - $route_start}] s,\
    [dict size $touched] nets rerouted"
  splice_round $round
  set scratch_nets $touched
  set current $route_dir/spliced_$round.def
  set tag $round
  check_round $tag $current
  set report $reports/eco_check_$tag.rpt
  set clean [judge $report $tag]
  set cleanup_kept {}
  for {set pass 1} {!$clean && $pass <= $eco_cleanup_passes} {incr pass} {
    # The first pass makes the scratch-routed nets and the markers' kept nets routable. A second pass with those
    # and the new markers' nets stopped on DRT-1231 at a pin of a scratch-routed net, so the later passes make only
    # the remaining markers' nets routable, each with guides around its own wiring, and hold the rest.
    if {$pass > 1} {
      set cleanup_kept {}
      set added [add_marker_nets $reports/eco_markers_$tag.txt {}]
      puts "eco: round $round, cleanup pass $pass with the [dict size $cleanup_kept] nets of the markers routable"
    } else {
      set added [add_marker_nets $reports/eco_markers_$tag.txt $scratch_nets]
      puts "eco: round $round, cleanup pass $pass with [dict size $cleanup_kept] kept nets routable ($added new)"
    }
    set markers $reports/eco_markers_$tag.txt
    set before $current
    set tag ${round}_$pass
    set report $reports/eco_cleanup_$tag.log
    if {[cleanup_route $round $tag $before $pass]} {
      set log [read [open $report]]
      if {![touch_pins_without_access $log]} {
        eco_fail "the cleanup of round $round, pass $pass failed, see $report"
      }
      break
    }
    set regular [open $route_dir/regular_$tag.txt w]
    puts $regular [join [lsort -unique [concat [expr {$pass == 1 ? [dict keys $scratch_nets] : {}}] \
      [dict keys $cleanup_kept]]] "\n"]
    close $regular
    set current $route_dir/spliced_$tag.def
    # Patches that the router added away from the pass's markers and from their nets' other changes are dropped
    exec python3 eco/splice_def.py $before $route_dir/cleaned_$tag.def $route_dir/regular_$tag.txt $current \
      $route_dir/changed_$tag.txt $markers $eco_patch_near >@ stdout
    set rewired 0
    foreach name [split [string trim [read [open $route_dir/changed_$tag.txt]]] "\n"] {
      if {$name eq "" || [dict exists $scratch_nets $name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        eco_fail "the cleanup rewired net $name, which is not in the block"
      }
      if {![dict exists $touched $name]} {
        incr rewired
      }
      touch $net
    }
    write_record
    set violations [regexp -all -line {^\s*violation type:} [read [open $reports/eco_cleanup_$tag.rpt]]]
    puts "eco: round $round, cleanup pass $pass left $violations router markers and rewired $rewired more kept nets\
      after [expr {[clock seconds] - $route_start}] s, [dict size $touched] nets rerouted"
    check_round $tag $current
    set report $reports/eco_check_$tag.rpt
    set clean [judge $report $tag]
  }
  if {!$clean && $pass > $eco_cleanup_passes} {
    eco_fail "the route left markers of the patch after $eco_cleanup_passes cleanup passes, see $report"
  }
}
incr round -1
file copy -force $reports/eco_drc_$round.rpt $reports/eco_drc.rpt
file copy -force $reports/eco_check_$tag.rpt $reports/eco_check.rpt
file copy -force $route_dir/routed_$tag.odb $eco_dir/eco_routed.odb
puts "eco: wrote $eco_dir/eco_routed.odb, [dict size $touched] nets rerouted in $round rounds (last step $tag),\
  [expr {[clock seconds] - $route_start}] s"

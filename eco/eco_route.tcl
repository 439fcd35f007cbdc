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

# Route in a scratch session
# The touched nets' wires are destroyed and the patched block is written as DEF. eco/scratch_route.py reads it, holds
# every other net's wires as special shapes, routes the touched nets globally and in detail, and writes its DEF,
# whose touched nets eco/splice_def.py splices back into the patched block. So no kept wire moves, and the
# detailed router works on the touched nets alone.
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
    $route_dir/routed_$round.def > $reports/eco_route_$round.log 2>@1}]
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

# Free the nets around the patch's own markers
# Each marker that a round leaves on a touched net or a new cell sends its nets, and the signal nets of every cell
# within the margin of its box, to the next round, so that the wires held there are routed afresh too; the margin
# grows by round; after the first round only the nets that a marker names join. Clock nets and nets of over 40 pins
# join only when the marker names them.
proc free_marker_nets {boxes margin} {
  global block dbu
  set freed {}
  foreach line [split [string trim [read [open $boxes]]] "\n"] {
    # split, not list parsing, keeps the backslashes of escaped names
    set fields [split [string trim $line] " "]
    set nets [lrange $fields 6 end]
    lassign $fields x0 y0 x1 y1
    set xl [expr {int(($x0 - $margin) * $dbu)}]
    set yl [expr {int(($y0 - $margin) * $dbu)}]
    set xh [expr {int(($x1 + $margin) * $dbu)}]
    set yh [expr {int(($y1 + $margin) * $dbu)}]
    foreach inst [expr {$margin < 0 ? {} : [$block getInsts]}] {
      set box [$inst getBBox]
      if {[$box xMax] < $xl || [$box xMin] > $xh || [$box yMax] < $yl || [$box yMin] > $yh} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] <= 40 && [$net getSigType] ne "CLOCK"
            && ![string match clknet_* [$net getName]]} {
          lappend nets [$net getName]
        }
      }
    }
    foreach name $nets {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {![dict exists $freed [$net getName]]} {
        dict set freed [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        touch $net
      }
    }
  }
  return [dict size $freed]
}

# Splice a round's routed nets into the patched block, read it back and check the patch's area
# Every kept wire and every touched net of two or more pins must come back with a wire. The scratch router holds the
# kept wires as special shapes, and does not hold its routes to their corner spacing, so the router's checker then
# runs on the spliced block over the box of the new cells and the touched nets of at most 40 pins, 1 um wider.
proc splice_round {round} {
  global block touched route_dir reports eco_dir new_names
  exec python3 eco/splice_def.py $route_dir/patched_$round.def $route_dir/routed_$round.def \
    $route_dir/touched_$round.txt $route_dir/spliced_$round.def >@ stdout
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
  exec env ECO_SPLICED=$route_dir/spliced_$round.def ECO_ROUTED=$route_dir/routed_$round.odb \
    "ECO_WIRED=[expr {$held_wires + $multi_pin}] [expr {$held_wires + [dict size $touched]}]" \
    "ECO_CHECK_BOX=[expr {int($xl) - $margin}] [expr {int($yl) - $margin}] [expr {int($xh) + $margin}] [expr {int($yh) + $margin}]" \
    ECO_CHECK_REPORT=$reports/eco_check_$round.rpt \
    openroad -no_init -exit eco/eco_read_routed.tcl >@ stdout 2>@ stderr
}

# Judge the markers and route again
# A short, or a marker on a rerouted net or a new cell, in the scratch route or in the check of the spliced block,
# sends its nets and its neighbours' back for another round. A DRT-1231 (a pin without an access point) sends every
# net of that pin's cell. Markers between held wires alone are the release 1.1 block's, which sign-off's DRC deck
# passes, and are left to it.
set route_start [clock seconds]
for {set round 1} {1} {incr round} {
  set report $reports/eco_route_$round.log
  set status [scratch_route $round]
  set log [read [open $reports/eco_route_$round.log]]
  foreach line [split $log "\n"] {
    if {[string match "scratch:*" $line]} {
      puts "eco: round $round, [string range $line 9 end]"
    }
  }
  if {$status} {
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      eco_fail "the scratch route of round $round failed, see $reports/eco_route_$round.log"
    }
    set freed 0
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        eco_fail "DRT-1231 names $pin, whose cell is not in the block"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
          touch $net
          incr freed
        }
      }
      puts "eco: round $round, pin $pin has no access point"
    }
  } else {
    set violations [regexp -all -line {^\s*violation type:} [read [open $reports/eco_drc_$round.rpt]]]
    write_record
    puts "eco: round $round, $violations markers in the scratch route after [expr {[clock seconds] - $route_start}] s,\
      [dict size $touched] nets rerouted"
    set report $reports/eco_drc_$round.rpt
    if {![catch {exec python3 eco/check_markers.py $report $eco_dir/rerouted_nets.txt \
        $eco_dir/eco_changes.txt $reports/eco_markers_$round.txt >@ stdout 2>@ stderr}]} {
      splice_round $round
      set report $reports/eco_check_$round.rpt
      if {![catch {exec python3 eco/check_markers.py $report $eco_dir/rerouted_nets.txt \
          $eco_dir/eco_changes.txt $reports/eco_markers_$round.txt >@ stdout 2>@ stderr}]} {
        break
      }
    }
    set margin [expr {$round == 1 ? -1 : 0.3 * ($round - 1)}]
    set freed [free_marker_nets $reports/eco_markers_$round.txt $margin]
  }
  if {$round >= $eco_route_rounds} {
    eco_fail "the route left markers of the patch after $round rounds, see $report"
  }
  puts "eco: round $round, $freed more nets for round [expr {$round + 1}]"
}
file copy -force $reports/eco_drc_$round.rpt $reports/eco_drc.rpt
file copy -force $reports/eco_check_$round.rpt $reports/eco_check.rpt
file copy -force $route_dir/routed_$round.odb $eco_dir/eco_routed.odb
puts "eco: wrote $eco_dir/eco_routed.odb, [dict size $touched] nets rerouted in $round rounds,\
  [expr {[clock seconds] - $route_start}] s"

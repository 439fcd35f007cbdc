# margao_etm functional ECO on the routed block: route the touched nets

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
set eco_route_rounds 3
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

# Free the touched nets
# The place stage gave the changed nets new guides; the nets over new cells keep theirs, since their pins stay.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set unguided {}
foreach net [dict values $touched] {
  if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  eco_fail "[llength $unguided] nets to reroute have no guides, among them [lrange $unguided 0 4]"
}
puts "eco: [dict size $touched] nets to reroute, each with its guides"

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

# Route in detail
# Should a kept net stop the router with DRT-1231, the wires of every net on that pin's cell are destroyed and the
# route is run again, at most four times in a round.
set attempt 0
proc route_detailed {} {
  global attempt reports droute_end_iteration block
  set tries 0
  while {[catch {tee -file $reports/eco_route_[incr attempt].log [list detailed_route \
      -droute_end_iter $droute_end_iteration \
      -output_drc $reports/eco_drc.rpt \
      -verbose 1]} message]} {
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} \
      [read [open $reports/eco_route_$attempt.log]]]
    if {$message ne "DRT-1231" || ![llength $pins] || [incr tries] > 4} {
      eco_fail "detailed_route stopped in attempt $attempt: $message"
    }
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          touch $net
          puts "eco: pin $pin has no access point, net [$net getName] destroyed"
        }
      }
    }
  }
}

# Free the nets around the patch's own markers
# The router does not mend a marker between a rerouted net and a kept wire, nor one whose cell keeps another pin's
# old access, once its first iterations are over. Each such marker's nets, and the signal nets of every cell within
# the margin of its box, have their wires destroyed for the next round, the margin growing by round. Clock nets and nets
# of over 40 pins are freed only when the marker names them.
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
    foreach inst [$block getInsts] {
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

# Judge the markers
# The router's checker also finds markers on the release 1.1 block, which sign-off's DRC deck passes (508 on the
# fourth release 1.1 build), and the route does not clear them all. A short, or a marker on a rerouted net or a new
# cell, fails the stage; the others are left to sign-off's drc check.
set route_start [clock seconds]
for {set round 1} {1} {incr round} {
  route_detailed
  write_record
  set violations [regexp -all -line {^\s*violation type:} [read [open $reports/eco_drc.rpt]]]
  puts "eco: round $round, $violations markers after detailed routing, attempt $attempt,\
    [expr {[clock seconds] - $route_start}] s, [dict size $touched] nets rerouted"
  file copy -force $reports/eco_drc.rpt $reports/eco_drc_$round.rpt
  if {![catch {exec python3 eco/check_markers.py $reports/eco_drc.rpt $eco_dir/rerouted_nets.txt \
      $eco_dir/eco_changes.txt $reports/eco_markers_$round.txt >@ stdout 2>@ stderr}]} {
    break
  }
  if {$round >= $eco_route_rounds} {
    write_db $eco_dir/eco_violations.odb
    eco_fail "the router left markers of the patch after $round rounds, see $reports/eco_drc.rpt and\
      $eco_dir/eco_violations.odb"
  }
  set margin [expr {0.3 * $round}]
  set freed [free_marker_nets $reports/eco_markers_$round.txt $margin]
  puts "eco: round $round left markers of the patch; $freed nets within $margin um of them freed for round [expr {$round + 1}]"
}
global_connect
write_db $eco_dir/eco_routed.odb
puts "eco: wrote $eco_dir/eco_routed.odb"

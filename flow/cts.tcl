# margao_etm clock tree

source flow/settings.tcl
source flow/summary.tcl
set_thread_count $threads
read_views
read_db $build_dir/4_1_scan.odb
set_wire_parasitics
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Take the SRAM clock gates off the clock
# The tree builder would put the gates and their pins on a branch of their own, clocked well before the flops, so each gate is hung on the register tree once it is built.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_pins} continue
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    lappend sram_gates [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName]]
    $iterm disconnect
    [$gate findITerm CLK] disconnect
  }
}
puts "cts: took [llength $sram_gates] SRAM clock gates off the clock"

# Split the largest gated groups
# The deepest branch sets the insertion delay, and the tree builder pads every other branch to it. Each listed gate is cloned so that no copy drives more than cts_clone_size sinks, every copy is placed at its sinks' centroid, and the branches come out shallower.
foreach gate_name $cts_clone_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "cts: no clock gate $gate_name to split"
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] ne $gate} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  set groups [expr {int(ceil([llength $sinks] / double($cts_clone_size)))}]
  if {$groups < 2} continue

  # Seed the groups by x and refine them by nearest centroid
  set sinks [lsort -integer -index 1 $sinks]
  set per_group [expr {int(ceil([llength $sinks] / double($groups)))}]
  set centers {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $members {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    lappend centers [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set members [lrepeat $groups {}]
    foreach sink $sinks {
      lassign $sink iterm x y
      set nearest 0
      set best -1
      for {set group 0} {$group < $groups} {incr group} {
        lassign [lindex $centers $group] center_x center_y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$best < 0 || $distance < $best} {
          set nearest $group
          set best $distance
        }
      }
      lset members $nearest [concat [lindex $members $nearest] [list $sink]]
    }
    set moved 0
    for {set group 0} {$group < $groups} {incr group} {
      set group_members [lindex $members $group]
      if {![llength $group_members]} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group_members {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set center [list [expr {$sum_x / [llength $group_members]}] [expr {$sum_y / [llength $group_members]}]]
      if {$center ne [lindex $centers $group]} {
        set moved 1
      }
      lset centers $group $center
    }
    if {!$moved} break
  }

  # Build one copy of the gate for each group
  set clock_input [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  for {set group 0} {$group < $groups} {incr group} {
    set group_members [lindex $members $group]
    if {![llength $group_members]} continue
    if {$group == 0} {
      set copy $gate
    } else {
      set copy_name "[string map {. _} $gate_name]_split$group"
      set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
      set copy_net [odb::dbNet_create $block "${copy_name}_net"]
      $copy_net setSigType CLOCK
      [$copy findITerm CLK] connect $clock_input
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test_enable
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group_members {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    lassign [lindex $centers $group] center_x center_y
    $copy setLocation [expr {int($center_x)}] [expr {int($center_y)}]
    $copy setPlacementStatus PLACED
    puts [format "cts: %s drives %d sinks around (%.1f, %.1f) um" [$copy getName] [llength $group_members] \
      [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]]
  }
}
detailed_placement

# Build the tree
# Dummy loads are left out. The tree builder hangs inverters and buffers that drive nothing on light leaves to even their delays; in a tree-stage trial on the scan database of commit 71b2042 they made 0.47 mW of the 4.11 mW that the clock report estimated for the tree at tt, and left out they cost 0.9 ps of skew at ss (runs/tree_trials.rst).
puts "cts: clock_tree_synthesis, root $cts_root_buffer, buffers $cts_buffers"
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load
report_cts -out_file $reports/cts.rpt

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Time against the built tree
# The port budgets count from the mean register arrival, so the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
set target [mean_clock_arrival clk ss]
puts [format "cts: mean register arrival on clk at ss %.1f ps" $target]

# Move a clock buffer's feed up the tree
# The feed climbs one level at a time while that brings the arrival at the probe pin nearer the target.
proc climb {input probe target} {
  estimate_parasitics -placement
  set arrival [get_property [get_pins $probe] arrival_max_rise]
  set feed [$input getNet]
  while {$arrival > $target} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set upper_arrival [get_property [get_pins $probe] arrival_max_rise]
    if {abs($upper_arrival - $target) >= abs($arrival - $target)} {
      $input disconnect
      $input connect $feed
      break
    }
    set feed $upper
    set arrival $upper_arrival
  }
  estimate_parasitics -placement
  return [list [$feed getName] [get_property [get_pins $probe] arrival_max_rise]]
}

# Find the free leaves of the core clock
# A free leaf buffer drives flops straight from the clk tree, with no clock gate above it. Dummy loads that balance the tree drive nothing.
set leaves {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend pending $out
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
  set driver [$net getFirstOutput]
  if {$flops && $driver ne "NULL"} {
    lappend leaves [$driver getInst]
  }
}
puts "cts: [llength $leaves] free leaves on clk"

# Pull in late free leaves
# The tree builder delays the free registers to match the gated branches and overshoots by about 35 ps at SS. The configuration registers then launch every coefficient path late, and the reset synchronizers fall outside the port window.
foreach leaf $leaves {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} break
  }
  set probe "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set before [get_property [get_pins $probe] arrival_max_rise]
  if {$before < $target - $cts_leaf_lead + $cts_leaf_tolerance} continue
  lassign [climb [$leaf findITerm A] $probe [expr {$target - $cts_leaf_lead}]] feed arrival
  puts [format "cts: leaf %s from %.1f to %.1f ps, fed from %s" [$leaf getName] $before $arrival $feed]
}

# Pull in the configuration gates
# The coefficient registers behind the two configuration gates launch into the fractional delay filter, whose registers the tree clocks early. The tree builder padded the gates' branches to about 35 ps after the registers' mean, and on the build of commit 7a24db2 the worst setup path at SS ran from u_config.coef_q to u_fracdelay with 76 ps of clock skew against it and ended at +7.1 ps, all on SLVT cells. Their feeds climb as the free leaves' do, towards the registers' mean. Aimed 20 ps ahead of the mean as the free leaves are, they reached it, and the earliest coefficient registers came 49 ps ahead of the mean, with 73 ps of skew at the tree stage.
proc first_register {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  error "cts: no register below [$net getName]"
}

foreach gate_name $cts_early_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "cts: no clock gate $gate_name to pull in"
  }
  set probe [first_register [[$gate findITerm GCLK] getNet]]
  set before [get_property [get_pins $probe] arrival_max_rise]
  lassign [climb [$gate findITerm CLK] $probe $target] feed arrival
  puts [format "cts: gate %s from %.1f to %.1f ps at %s, fed from %s" $gate_name $before $arrival $probe $feed]
}

# Register arrivals before the SRAM gates hang on the tree, against which their feeds are judged
proc register_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

estimate_parasitics -placement
set register_pins [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"]
set baseline [register_arrivals $register_pins]

# Hang each SRAM clock gate on the register tree
# Each gate drives its pin through its own buffer, which keeps the pin's slew. Gate and buffer stand just outside the soft blockage in front of the pin. Each gate's first feed, taken when its turn comes, is the net that feeds the nearest free leaf.
set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
set first_feeds {}
set feed_buffers {}
foreach entry $sram_gates {
  lassign $entry name pin gate_name
  set sram [$block findInst $name]
  set gate [$block findInst $gate_name]
  set pin_box [[$sram findITerm $pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set buffer_name "[string map {. _} $name]_${pin}_buffer"
  set buffer [odb::dbInst_create $block $sram_buffer $buffer_name]
  set clock_net [odb::dbNet_create $block "${buffer_name}_net"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $clock_net
  [$sram findITerm $pin] connect $clock_net
  dict set first_feeds $gate_name [[$nearest findITerm A] getNet]

  # The gate takes its clock through a feed buffer, which stands beside the net that feeds it
  set feed_name "clkbuf_sram_feed_[string map {. _} $gate_name]"
  set feed_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $feed_name]
  set feed_net [odb::dbNet_create $block "clknet_sram_feed_[string map {. _} $gate_name]"]
  $feed_net setSigType CLOCK
  [$feed_buffer findITerm Y] connect $feed_net
  [$gate findITerm CLK] connect $feed_net
  $feed_buffer setPlacementStatus PLACED
  dict set feed_buffers $gate_name $feed_buffer

  set side [expr {[$sram getOrient] eq "R0" ? -1 : 1}]
  set sram_box [$sram getBBox]
  set edge [expr {$side < 0 ? [$sram_box xMin] : [$sram_box xMax]}]
  set offset [expr {round(($macro_halo + $pin_access_depth + 0.5) * $dbu)}]
  set buffer_x [expr {$edge + $side * $offset - ($side < 0 ? [$sram_buffer getWidth] : 0)}]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set gate_width [[$gate getMaster] getWidth]
  $gate setLocation [expr {$side < 0 ? $buffer_x - $gate_width : $buffer_x + [$sram_buffer getWidth]}] $pin_y
  $gate setPlacementStatus PLACED
}

# Choose each gate's feed on the ungated tree
# Each gate takes its clock through a feed buffer that stands beside the driver of its feed, so that the long wire to the gate loads the buffer and not the tree: hung on a net high up the tree without one, four gates' long wires put the DWA's port registers 31 ps after the mean, and with a bound on how much later any register may come, no feed passed. A feed is refused where it leaves any register's arrival more than cts_feed_shift later than before the gates were hung; the gates still to be chosen hang on nothing yet.
# Climbing one chain moved a feed a whole delay buffer at a time, and the six gates on one net loaded it, so that in a tree-stage trial the pins ended 10.7 to 21.1 ps after the mean at ss. Every net of the ungated tree that drives no register is a candidate: the four whose own arrival, plus the gate's present delay to the pin, comes nearest the target are tried, and the nearest measured is kept. A second pass chooses again once every gate hangs on the tree.
proc ungated_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set drives_flops 1
      }
    }
    set driver [$net getFirstOutput]
    if {!$drives_flops && $driver ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}

proc lateness {register_pins baseline} {
  set late 0.0
  foreach old_arrival $baseline new_arrival [register_arrivals $register_pins] {
    set late [expr {max($late, $new_arrival - $old_arrival)}]
  }
  return $late
}

proc place_beside {inst net} {
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $inst setLocation $x $y
}

proc best_feed {input probe target candidates register_pins baseline max_late} {
  estimate_parasitics -placement
  set feed [$input getNet]
  set arrival [get_property [get_pins $probe] arrival_max_rise]
  set bound $max_late
  set offset [expr {$arrival - [driver_arrival $feed]}]
  set guesses {}
  foreach net $candidates {
    lappend guesses [list $net [expr {abs([driver_arrival $net] + $offset - $target)}]]
  }
  set best $feed
  set best_arrival $arrival
  foreach guess [lrange [lsort -real -index 1 $guesses] 0 3] {
    set net [lindex $guess 0]
    if {$net eq $feed} continue
    $input disconnect
    $input connect $net
    place_beside [$input getInst] $net
    estimate_parasitics -placement
    set trial [get_property [get_pins $probe] arrival_max_rise]
    if {[lateness $register_pins $baseline] > $bound} continue
    if {abs($trial - $target) < abs($best_arrival - $target)} {
      set best $net
      set best_arrival $trial
    }
  }
  $input disconnect
  $input connect $best
  place_beside [$input getInst] $best
  estimate_parasitics -placement
  return [list [$best getName] [get_property [get_pins $probe] arrival_max_rise]]
}

set feed_nets [ungated_nets [$block findNet clk]]
puts "cts: [llength $feed_nets] nets of the ungated tree drive no register"
foreach pass {1 2} {
  foreach entry $sram_gates {
    lassign $entry name pin gate_name
    set clock_input [[dict get $feed_buffers $gate_name] findITerm A]
    if {[$clock_input getNet] eq "NULL"} {
      $clock_input connect [dict get $first_feeds $gate_name]
      place_beside [$clock_input getInst] [dict get $first_feeds $gate_name]
    }
    lassign [best_feed $clock_input "$name/$pin" $target $feed_nets \
      $register_pins $baseline $cts_feed_shift] feed arrival
    puts [format "cts: pass %d, %s/%s gated by %s fed from %s, arrival %.1f ps against %.1f ps at ss" \
      $pass $name $pin $gate_name $feed $arrival $target]
  }
}

# Legalize the SRAM gates and buffers
detailed_placement
estimate_parasitics -placement

# Order the scan chains by clock leaf
# A link between flops of one leaf sees no skew, so fewer links between leaves need fewer hold buffers.
source flow/scan_reorder.tcl
report_clock_skew -scenes ss > $reports/cts_skew_before_repair.rpt

# Repair setup at the slow corner
# The critical-cell Vt swap pass had not finished after four minutes here, so it is skipped. Cells are still swapped to SLVT one by one in the main passes.
# Both modes hold scan_en and scan_mode constant, and repair_design leaves a constant net alone. Once the SRAM gates stood beside their pins, the one port buffer of scan_mode drove every clock gate's SE and the reset bypasses with up to 360 ps of slew at SS in sign-off, against 320 ps, so the case analysis is lifted for this repair.
puts "cts: repair_design"
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set mode_buffer [[lindex [[[$block findBTerm scan_mode] getNet] getITerms] 0] getInst]
puts "cts: scan_mode port buffer drives [expr {[llength [[[$mode_buffer findITerm Y] getNet] getITerms]] - 1}] pins after repair"
estimate_parasitics -placement
puts "cts: repair_timing setup, margin $cts_setup_margin ps"
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $cts_repair_tns -skip_crit_vt_swap
estimate_parasitics -placement

# Repair hold at the fast corner
puts "cts: repair_timing hold, margin $hold_margin ps"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Legalize
puts "cts: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing and the tree
report_checks -path_delay max -scenes ss -group_path_count $worst_path_count -fields {slew cap fanout} \
  > $reports/cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count $worst_path_count -fields {slew cap fanout} \
  > $reports/cts_hold.rpt
report_clock_skew -scenes ss > $reports/cts_skew.rpt
report_clock_skew -scenes ff -hold >> $reports/cts_skew.rpt
stage_summary cts

# Write the tree
write_db $build_dir/4_2_cts.odb
write_verilog $build_dir/4_2_cts.v
puts "cts: wrote $build_dir/4_2_cts.odb"

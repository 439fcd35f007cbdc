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

# Take the SRAM clock pins off the clock
# The tree builder would put them on a macro tree of their own, clocked well before the flops, so they are hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_pins} continue
    set net [$iterm getNet]
    dict lappend sram_pins [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts: took [llength [concat {*}[dict values $sram_pins]]] SRAM clock pins off the clock"

# Build the tree
puts "cts: clock_tree_synthesis, root $cts_root_buffer, buffers $cts_buffers"
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -balance_levels \
  -repair_clock_nets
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
proc climb {buffer probe target} {
  estimate_parasitics -placement
  set arrival [get_property [get_pins $probe] arrival_max_rise]
  set input [$buffer findITerm A]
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
  if {$before < $target + $cts_leaf_tolerance} continue
  lassign [climb $leaf $probe $target] feed arrival
  puts [format "cts: leaf %s from %.1f to %.1f ps, fed from %s" [$leaf getName] $before $arrival $feed]
}

# Hang each SRAM on the register tree
# Each SRAM gets its own buffer in front of its pins, first fed from the net that feeds the nearest free leaf. The feed then moves up the tree while that brings the SRAM's arrival nearer the registers' mean, so the SRAM is clocked with its flops and its inputs need few hold buffers.
set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
dict for {name pins} $sram_pins {
  set sram [$block findInst $name]
  set pin_box [[$sram findITerm [lindex [lindex $pins 0] 0]] getBBox]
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
  set feed [[$nearest findITerm A] getNet]
  set buffer_name "[string map {. _} $name]_clock_buffer"
  set buffer [odb::dbInst_create $block $sram_buffer $buffer_name]
  set clock_net [odb::dbNet_create $block "${buffer_name}_net"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  foreach pin $pins {
    [$sram findITerm [lindex $pin 0]] connect $clock_net
  }
  # Stand the buffer just outside the soft blockage in front of the pins.
  set side [expr {[$sram getOrient] eq "R0" ? -1 : 1}]
  set sram_box [$sram getBBox]
  set edge [expr {$side < 0 ? [$sram_box xMin] : [$sram_box xMax]}]
  set offset [expr {round(($macro_halo + $pin_access_depth + 0.5) * $dbu)}]
  $buffer setLocation [expr {$edge + $side * $offset - ($side < 0 ? [$sram_buffer getWidth] : 0)}] $pin_y
  $buffer setPlacementStatus PLACED

  lassign [climb $buffer "$name/[lindex [lindex $pins 0] 0]" $target] feed arrival
  puts [format "cts: %s fed from %s, arrival %.1f ps against %.1f ps at ss" $name $feed $arrival $target]
}

# Legalize the SRAM buffers
detailed_placement
estimate_parasitics -placement

# Order the scan chains by clock leaf
# A link between flops of one leaf sees no skew, so fewer links between leaves need fewer hold buffers.
source flow/scan_reorder.tcl
report_clock_skew -scenes ss > $reports/cts_skew_before_repair.rpt

# Repair setup at the slow corner
# The critical-cell Vt swap pass had not finished after four minutes here, so it is skipped. Cells are still swapped to SLVT one by one in the main passes.
puts "cts: repair_design"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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

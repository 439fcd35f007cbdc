# margao_etm functional ECO on the routed block: insert, place and repair the patch

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set patch_file $::env(ECO_PATCH)
set eco_leaf_window 20
set reports $eco_dir/reports
file mkdir $reports
set_thread_count $threads
package require json

proc eco_fail {text} {
  puts "eco: FAIL, $text"
  exit 1
}

read_views
read_db $build_dir/6_final.odb
set_wire_parasitics
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set patch [::json::json2dict [read [open $patch_file]]]
puts "eco: read [dict size $patch] patch sections from $patch_file"

# Time the base on its own parasitics
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints func
set setup_base [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_base [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: base worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_base $hold_base]

# Choose the leaves for the new registers
# The flags must keep running while ENABLE is 0, so they hang on a leaf of the ungated clk branch that clocks the
# configuration registers. Their data comes from the shaper and the fractional-delay filter, whose branches arrive
# after the mean, so the latest such leaf within the window of the register mean is taken.
proc ungated {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set register_mean [mean_clock_arrival clk ss]
set leaf ""
set leaf_offset 1e9
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_config.* $name] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![ungated $clock_net]} continue
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  if {abs($arrival - $register_mean) > $eco_leaf_window - 2} continue
  set offset [expr {$register_mean + $eco_leaf_window - $arrival}]
  if {$offset < $leaf_offset} {
    set leaf_offset $offset
    set leaf $clock_net
    set leaf_arrival $arrival
    set leaf_register $name
  }
}
if {$leaf eq ""} {
  eco_fail "no ungated configuration leaf within $eco_leaf_window ps of the register mean [format %.1f $register_mean] ps"
}
puts [format "eco: register mean %.1f ps at ss; leaf %s (at %s) arrives at %.1f ps, %+.1f ps from it" \
  $register_mean [$leaf getName] $leaf_register $leaf_arrival [expr {$leaf_arrival - $register_mean}]]
dict set leaves clk [list $leaf $leaf_register]

# The channel's new registers feed its request flop, so they hang on that flop's leaf.
set hclk_register u_channel.req_q_reg
set hclk_leaf [[[$block findInst $hclk_register] findITerm CLK] getNet]
if {![ungated $hclk_leaf]} {
  eco_fail "the leaf [$hclk_leaf getName] of $hclk_register is gated"
}
dict set leaves hclk [list $hclk_leaf $hclk_register]
puts "eco: hclk leaf [$hclk_leaf getName] (at $hclk_register)"

# Record the start
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Take out the fill
remove_fillers
set touched {}

proc net_of {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name in the routed block"
  }
  return $net
}

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# Create the new nets
foreach name [dict get $patch new_nets] {
  if {[$block findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  touch [odb::dbNet_create $block $name]
}

# Create the new cells
# Copies of the patched netlist's cells connect to new nets and to the tapped routed nets.
set new_insts {}
foreach cell [concat [dict get $patch new_cells] [dict get $patch registers]] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    eco_fail "no master [dict get $cell master]"
  }
  set name [dict get $cell name]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    eco_fail "could not create $name"
  }
  dict for {pin net_name} [dict get $cell pins] {
    set net [net_of $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_insts $inst
}
set new_registers {}
set clock_registers {}
foreach register [dict get $patch registers] {
  set inst [$block findInst [dict get $register name]]
  lappend new_registers $inst
  dict lappend clock_registers [dict get $register clock] $inst
}
puts "eco: created [llength $new_insts] cells, [llength $new_registers] of them registers, and [llength [dict get $patch new_nets]] nets"

# Rewire the changed endpoints
set released {}
foreach point [dict get $patch rewire] {
  set inst [$block findInst [dict get $point inst]]
  if {$inst eq "NULL"} {
    eco_fail "no endpoint cell [dict get $point inst]"
  }
  set iterm [$inst findITerm [dict get $point pin]]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [dict get $point old]} {
    eco_fail "[dict get $point inst]/[dict get $point pin] is not on [dict get $point old]"
  }
  $iterm disconnect
  $iterm connect [net_of [dict get $point new]]
  touch $old
  touch [net_of [dict get $point new]]
  lappend released $old
}
puts "eco: rewired [llength [dict get $patch rewire]] endpoints"

# Remove the dead cells
# A combinational cell whose outputs drive nothing any more is removed, and so on back through its inputs.
set removed {}
while {[llength $released]} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} continue
  set master_name [[$driver getMaster] getName]
  if {[regexp {^(SDFH|DFF|ICG|fake|TIE)} $master_name]} continue
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set live 1
    }
  }
  if {$live} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $input
    }
  }
  lappend removed [list [$driver getName] $master_name]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    touch $input
    lappend released $input
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: removed [llength $removed] dead cells"

# Stitch the new registers into the nearest chain
# The chain report of the base gives each chain's order. The new registers follow the nearest flop of a chain on their clock, in
# the order of their names, and the flop after it takes the last new register's output.
proc read_chains {path} {
  set chains {}
  set chain ""
  foreach line [split [read [open $path]] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\d)} $line -> chain clock length inverted]} {
      dict set chains $chain clock $clock
      dict set chains $chain inverted $inverted
      dict set chains $chain flops {}
    } elseif {[regexp {^\s+(\d+) (\S+) (\d)$} $line -> position name inverted]} {
      dict with chains $chain {
        lappend flops [list $name $inverted]
      }
    }
  }
  return $chains
}
set chains [read_chains $build_dir/reports/scan_chains.txt]
set chain_file [open $eco_dir/scan_insert.txt w]
dict for {clock registers} $clock_registers {
  lassign [dict get $leaves $clock] leaf leaf_register
  set anchor [[$block findInst $leaf_register] getLocation]
  dict set anchors $clock $anchor

  # find the nearest link of a chain on this clock
  set best_chain ""
  set best_distance 1e12
  dict for {chain body} $chains {
    if {[dict get $body clock] ne $clock} continue
    set flops [dict get $body flops]
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
      set name [lindex $flops $position 0]
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        eco_fail "chain $chain names $name, which is no cell"
      }
      set location [$inst getLocation]
      set distance [expr {abs([lindex $location 0] - [lindex $anchor 0]) + abs([lindex $location 1] - [lindex $anchor 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_chain $chain
        set best_position $position
        set best_inst $inst
      }
    }
  }
  if {$best_chain eq ""} {
    eco_fail "no scan chain on $clock"
  }

  # insert the registers after it
  set next_name [lindex [dict get $chains $best_chain flops] [expr {$best_position + 1}] 0]
  set next_inst [$block findInst [string map {[ \\[ ] \\]} $next_name]]
  set next_si [$next_inst findITerm SI]
  set link [$next_si getNet]
  set scan_enable [[$best_inst findITerm SE] getNet]
  foreach register $registers {
    [$register findITerm SI] connect $link
    [$register findITerm SE] connect $scan_enable
    [$register findITerm CLK] connect $leaf
    touch $link
    set link [[$register findITerm QN] getNet]
  }
  $next_si disconnect
  $next_si connect $link
  touch $link
  touch $scan_enable
  touch $leaf
  puts "eco: [llength $registers] $clock registers stitched into chain $best_chain after [$best_inst getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from $leaf_register"
  puts $chain_file "$best_chain $best_position [llength $registers]"
  foreach register $registers {
    puts $chain_file [$register getName]
  }
}
close $chain_file

# Place the new cells beside their logic
# Each new cell starts at the mean of the cells that it connects to, in a few passes so that cells between new
# cells settle too, and is then legalized with every start cell locked.
set positions {}
foreach inst $new_insts {
  dict set positions [$inst getName] [dict get $anchors clk]
}
dict for {clock registers} $clock_registers {
  foreach register $registers {
    dict set positions [$register getName] [dict get $anchors $clock]
  }
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $positions [$other_inst getName]]} {
          lassign [dict get $positions [$other_inst getName]] x y
        } else {
          lassign [$other_inst getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs]} {
      dict set positions [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
set largest 0.0
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  set largest [expr {max($largest, $distance)}]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  eco_fail "$moved start cells moved in legalization"
}
puts [format "eco: placed %d new cells, at most %.1f um from their start, no start cell moved" [llength $new_insts] $largest]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Repair timing on the new cells
# Every start cell and every net that the patch leaves alone is dont_touch, so the repair can only size and buffer
# the new cells and their nets. Hold buffers go in front of the rewired endpoints, whose old cones held the delay
# cells that the removal took out.
estimate_parasitics -placement
set_dont_use $dont_use_cells
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set frozen_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend frozen_insts $inst
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
set before_repair [llength [$block getInsts]]
report_checks -path_delay max -scenes ss -through [get_cells [dict keys $new_names]] -format end -group_path_count 5
puts [format "eco: before repair, worst setup slack %.1f ps, worst hold slack %.1f ps on placement estimates" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

repair_timing -setup -setup_margin $eco_setup_margin -sequence "vt_swap,sizeup"
foreach inst $frozen_insts {
  $inst setDoNotTouch 0
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
report_checks -path_delay max -scenes ss -through [get_cells [dict keys $new_names]] -fields {fanout cap slew}

# Add delay cells in front of the endpoints that miss hold
# The repair command will not buffer a net whose driver is dont_touch, so each endpoint that misses hold gets HB4
# cells between its new net and its pin, one a round, placed at the pin.
set hold_master [$db findMaster HB4xp67_ASAP7_75t_L]
set hold_added 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set misses {}
  foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_hold_margin] {
    lappend misses [get_property $path endpoint]
  }
  if {![llength $misses]} break
  foreach pin $misses {
    set pin_name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      set bterm [$block findBTerm $pin_name]
      set driver [expr {$bterm eq "NULL" ? "NULL" : [[$bterm getNet] getFirstOutput]}]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        puts "eco: hold miss at $pin_name, which has no output buffer, left"
        continue
      }
      set iterm [[$driver getInst] findITerm A]
    }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {![dict exists $touched [$net getName]]} {
      puts "eco: hold miss at $pin_name on untouched net [$net getName] left"
      continue
    }
    set delay [odb::dbInst_create $block $hold_master "eco_hold_$hold_added"]
    set delayed [odb::dbNet_create $block "eco_hold_net_$hold_added"]
    incr hold_added
    [$delay findITerm A] connect $net
    $iterm disconnect
    $iterm connect $delayed
    [$delay findITerm Y] connect $delayed
    lassign [$inst getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    touch $net
    touch $delayed
    lappend new_insts $delay
  }
  puts "eco: hold round $round, [llength $misses] endpoints below the margin, $hold_added delay cells so far"
}
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![dict exists $new_names [$inst getName]] && ![[$inst getMaster] isFiller]
      && [lsearch -exact $new_insts $inst] < 0} {
    lappend new_insts $inst
    lappend repaired $inst
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
    eco_fail "$name moved in the legalization after the repair"
  }
}
report_checks -path_delay max -scenes ss -through [get_cells [dict keys $new_names]] -format end -group_path_count 5
puts [format "eco: setup repair added %d cells and the hold rounds %d delay cells; worst setup slack %.1f ps, worst hold slack %.1f ps on placement estimates" \
  [llength $repaired] $hold_added [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Record what changed for the route stage
# The route stage reads the touched nets, the new cells with their boxes and the removed cells from these files.
set box_file [open $eco_dir/new_cells.txt w]
foreach inst $new_insts {
  set box [$inst getBBox]
  puts $box_file "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $box_file
set net_file [open $eco_dir/placed_nets.txt w]
puts $net_file [join [lsort [dict keys $touched]] "\n"]
close $net_file
set record [open $eco_dir/eco_placed_changes.txt w]
puts $record "removed [llength $removed]"
foreach entry $removed {
  puts $record "  [lindex $entry 0] [lindex $entry 1]"
}
puts $record "added [llength $new_insts]"
foreach inst $new_insts {
  puts $record "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $record
write_db $eco_dir/eco_placed.odb
puts "eco: wrote $eco_dir/eco_placed.odb, [dict size $touched] nets touched"

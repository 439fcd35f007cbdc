# Floorplan and scan check

set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source $settings_file
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
puts "check: $database against $settings_file"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Record a verdict
set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "check: $name ok ($detail)"
  } else {
    puts "check: $name FAILED ($detail)"
    incr failures
  }
}

# Convert to microns
proc microns {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# Outline
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
verdict outline [expr {abs($width / $height - $core_aspect) < 0.02}] \
  "core $width x $height um, aspect [format %.3f [expr {$width / $height}]], long side west to east"
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
lassign $die_aspect_range aspect_min aspect_max
set die_aspect [expr {$die_width / $die_height}]
verdict die_outline [expr {$die_aspect >= $aspect_min && $die_aspect <= $aspect_max && $die_width * $die_height <= $die_area_max}] \
  [format "die %.2f x %.2f um, %.1f um2 (at most %s), aspect %.3f (%s to %s)" $die_width $die_height \
    [expr {$die_width * $die_height}] $die_area_max $die_aspect $aspect_min $aspect_max]

# Utilization
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
lassign $utilization_range low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the core, range %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# Find the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
verdict macro_count [expr {[dict size $macros] == 4}] "[dict size $macros] macros"

# Macro orientation and edges
# Each pair stands back to back with its pins outward: the western macro in R0 and the eastern one mirrored.
foreach {west east edge} {
  u_table_bank0.u_macro u_table_bank1.u_macro north
  u_delay_ram_i.u_macro u_delay_ram_q.u_macro south
} {
  if {![dict exists $macros $west] || ![dict exists $macros $east]} {
    verdict orientation 0 "$west or $east missing"
    continue
  }
  set west_inst [dict get $macros $west]
  set east_inst [dict get $macros $east]
  set west_box [$west_inst getBBox]
  set east_box [$east_inst getBBox]
  verdict orientation [expr {[$west_inst getOrient] eq "R0" && [$east_inst getOrient] eq "MY"}] \
    "$west [$west_inst getOrient], $east [$east_inst getOrient]"
  verdict back_to_back [expr {[$west_box xMax] == [$east_box xMin] && [$west_box yMin] == [$east_box yMin]}] \
    "$west ends at [microns [$west_box xMax]], $east starts at [microns [$east_box xMin]]"
  # The macros sit on the M4 track grid, up to one track step inside the core edge, where no row fits.
  if {$edge eq "north"} {
    set gaps [list [expr {[$core yMax] - [$west_box yMax]}] [expr {[$core yMax] - [$east_box yMax]}]]
  } else {
    set gaps [list [expr {[$west_box yMin] - [$core yMin]}] [expr {[$east_box yMin] - [$core yMin]}]]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set flush [expr {[tcl::mathfunc::min {*}$gaps] >= 0 && [tcl::mathfunc::max {*}$gaps] < $row_height}]
  verdict macro_edge $flush "$west and $east flush with the $edge core edge, [microns [tcl::mathfunc::max {*}$gaps]] um inside"
}

# Macro keep-outs
# No standard cell may sit within the halo of a macro.
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  dict for {name macro} $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      lappend intruders "[$inst getName] at $name"
    }
  }
}
verdict keep_out [expr {[llength $intruders] == 0}] \
  [string trim "[llength $intruders] cells within [format %.2f $macro_halo] um of a macro [lrange $intruders 0 2]"]

# Channels
# A gap beside a macro is either closed (under one row, which holds no cell) or at least the minimum channel wide.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set narrow {}
dict for {name macro} $macros {
  set box [$macro getBBox]
  set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                 [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
  dict for {other_name other} $macros {
    if {$other_name eq $name} continue
    set other_box [$other getBBox]
    if {[$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend gaps [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    }
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]} {
      lappend gaps [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    }
  }
  foreach gap $gaps {
    if {$gap >= $row_height && $gap < $min_channel * $dbu} {
      lappend narrow "$name [microns $gap] um"
    }
  }
}
verdict channels [expr {[llength $narrow] == 0}] [string trim "[llength $narrow] channels under [format %.0f $min_channel] um $narrow"]

# Find the side and layer of a pin
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

# Pin sides per interface
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^tx_} $name]} {
    set expected west
  } elseif {[regexp {^(sm_enable|dac_)} $name]} {
    set expected east
  } elseif {[regexp {^h} $name]} {
    set expected north
  } else {
    set expected south
  }
  set side [pin_side $bterm]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set expected_layer [expr {$expected in {west east} ? $pin_layer_vertical_edge : $pin_layer_horizontal_edge}]
  if {$side ne $expected || $layer ne $expected_layer} {
    lappend sides "$name on $side $layer, expected $expected $expected_layer"
  }
}
verdict pin_sides [expr {[llength $sides] == 0}] [string trim "[llength $sides] pins misplaced [lrange $sides 0 2]"]

# Pin positions along the edges
proc pin_centre {name axis} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
}
set sm_low [pin_centre {sm_enable[0]} y]
set sm_high [pin_centre {sm_enable[61]} y]
verdict sm_enable_centred [expr {abs(($sm_low + $sm_high) / 2 - $die_middle_y) < 0.05 * [$die dy]}] \
  "sm_enable from [microns $sm_low] to [microns $sm_high] um, edge middle [microns $die_middle_y] um"
set dac_high [tcl::mathfunc::max {*}[lmap name {{dac_i[15]} {dac_q[0]} dac_valid} {pin_centre $name y}]]
verdict dac_south [expr {$dac_high < $sm_low && $dac_high < $die_middle_y}] \
  "dac pins end at [microns $dac_high] um, below sm_enable"
foreach {name axis middle} [list hclk x $die_middle_x hresetn x $die_middle_x clk x $die_middle_x rst_n x $die_middle_x] {
  set offset [expr {abs([pin_centre $name $axis] - $middle)}]
  verdict ${name}_middle [expr {$offset < 0.05 * [$die dx]}] "$name [microns $offset] um from the edge middle"
}

# Scan flop share
# Every flop is a scan flop except the reset synchronizers' first two stages.
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    incr scan
  } elseif {![regexp {^u_(core|bus|core_flag)_reset\.release_async_q\\?\[[01]\\?\]_reg$} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict scan_share [expr {[llength $plain] == 0 && $scan > 0}] \
  [string trim "$scan scan flops, [llength $plain] other plain flops [lrange $plain 0 2]"]

# Scan enable
# Each SE pin must reach scan_en through buffers only.
proc reaches_port {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set stray 0
set traced {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {![dict exists $traced $net]} {
    dict set traced $net [expr {$net ne "NULL" && [reaches_port $net $scan_enable_port]}]
  }
  if {![dict get $traced $net]} {
    incr stray
  }
}
verdict scan_enable [expr {$stray == 0}] "$stray SE pins do not reach $scan_enable_port"

# Routing layers
# The settings must keep signals and clocks within M1 to the specification's top layer.
set limits [read [open signoff/margao_etm.limits.toml]]
regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set bad_layers {}
foreach layer [list $min_signal_layer $max_signal_layer $min_clock_layer $max_clock_layer] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < 1 || $level > $top_level} {
    lappend bad_layers $layer
  }
}
verdict routing_layers [expr {[llength $bad_layers] == 0}] \
  "signals $min_signal_layer-$max_signal_layer, clocks $min_clock_layer-$max_clock_layer, top layer $top_layer"

# Give the result
if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all passed"

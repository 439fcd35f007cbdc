# margao_etm floorplan

source flow/settings.tcl
set_thread_count $threads
read_views
read_verilog $build_dir/1_synth.v
link_design $design_name
set_wire_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check both modes' constraints against the netlist
foreach mode {shift func} {
  read_constraints $mode
}

# Size the core from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Snap the core height to a whole number of rows that is also a whole number of M4 tracks (2.16 um).
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [$site getHeight]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set step $row_height
while {$step % $m4_pitch} {
  incr step $row_height
}
set grid [expr {$step / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {$grid * round(sqrt($core_area / $core_aspect) / $grid)}]
set core_width [expr {$core_aspect * $core_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: die %.2f x %.2f um, %.1f um2, aspect %.3f" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
lassign $die_aspect_range aspect_min aspect_max
if {$die_width / $die_height < $aspect_min || $die_width / $die_height > $aspect_max || $die_width * $die_height > $die_area_max} {
  error "floorplan: the die misses its outline (aspect $aspect_min to $aspect_max, at most $die_area_max um2)"
}

# Create the die, rows and tracks
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
  -site $site_name
source $kit_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the macros by their masters
# Sorting by name puts bank 0 and the I memory first, on the west.
set table_banks {}
set delay_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { lappend table_banks [$inst getName] }
    fakeregfile_128x64 { lappend delay_rams [$inst getName] }
  }
}
set table_banks [lmap name [lsort $table_banks] {$block findInst $name}]
set delay_rams [lmap name [lsort $delay_rams] {$block findInst $name}]
if {[llength $table_banks] != 2 || [llength $delay_rams] != 2} {
  error "floorplan: expected two table banks and two delay RAMs, found [llength $table_banks] and [llength $delay_rams]"
}

# Place a back-to-back pair
# All pins of both SRAM kinds are on the left edge of the abstract. The western macro keeps R0 and the eastern one is mirrored (MY), so each faces its pins outward to its own logic and the pinless edges meet.
# The macros' M4 pins sit on the track grid only where the macro's y is a whole number of M4 pitches from the die origin, so y moves inward to the next such place (under one row from the core edge).
proc place_pair {pair seam y inward} {
  lassign $pair west east
  set dbu [[$west getBlock] getDbUnitsPerMicron]
  set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
  set steps [expr {$y / $m4_pitch}]
  set y [expr {$m4_pitch * ($inward > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6))}]
  set width [expr {[[$west getMaster] getWidth] / double([[$west getBlock] getDbUnitsPerMicron])}]
  place_macro -macro_name [$west getName] -location [list [expr {$seam - $width}] $y] -orientation R0 -exact
  place_macro -macro_name [$east getName] -location [list $seam $y] -orientation MY -exact
  foreach inst $pair {
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at [$inst getLocation] [$inst getOrient]"
  }
}

# Place the table banks
# They stand against the north edge a third of the way east, beside the AHB pins and the shaper, bank 0 to the west.
set site_width [expr {[$site getWidth] / double($dbu)}]
set seam [expr {$core_left + $site_width * round($table_bank_x * $core_width / $site_width)}]
set table_height [expr {[[[lindex $table_banks 0] getMaster] getHeight] / double($dbu)}]
place_pair $table_banks $seam [expr {$core_top - $table_height}] -1

# Place the delay RAMs
# They stand against the south edge two thirds of the way east, so the two pairs never share an x range.
set seam [expr {$core_left + $site_width * round($delay_ram_x * $core_width / $site_width)}]
place_pair $delay_rams $seam $core_bottom 1

# Check the macros
set macros [concat $table_banks $delay_rams]
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
    foreach {shared gap} [list $overlap_y [expr {-$overlap_x}] $overlap_x [expr {-$overlap_y}]] {
      if {$shared > 0 && $gap > 0 && $gap < $min_channel * $dbu} {
        error "floorplan: channel of [expr {$gap / double($dbu)}] um between [$inst getName] and [$other getName]"
      }
    }
  }
  # A gap under one row holds no cell, so it is no channel.
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap >= $row_height && $gap < $min_channel * $dbu} {
      error "floorplan: [$inst getName] leaves a channel of [expr {$gap / double($dbu)}] um to the core edge"
    }
  }
}

# Place a group of pins along an edge
# Pins go in list order, west to east or north to south, centred on the given position and snapped to the pin layer's tracks.
proc place_edge_pins {edge names centre pitch} {
  global pin_layer_vertical_edge pin_layer_horizontal_edge die_width die_height
  set depth 0.192
  set step [expr {$edge in {north south} ? $pitch : -$pitch}]
  set start [expr {$centre - ([llength $names] - 1) / 2.0 * $step}]
  set index 0
  foreach name $names {
    # The kit's M4 and M5 tracks start at 0.012 um on a 0.048 um pitch.
    set along [expr {$start + $index * $step}]
    set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
    switch $edge {
      north { set location [list $along [expr {$die_height - $depth / 2}]] }
      south { set location [list $along [expr {$depth / 2}]] }
      west { set location [list [expr {$depth / 2}] $along] }
      east { set location [list [expr {$die_width - $depth / 2}] $along] }
    }
    if {$edge in {north south}} {
      place_pin -pin_name $name -layer $pin_layer_horizontal_edge -location $location -pin_size [list 0.024 $depth]
    } else {
      place_pin -pin_name $name -layer $pin_layer_vertical_edge -location $location -pin_size [list $depth 0.024]
    }
    incr index
  }
  puts "floorplan: [llength $names] pins on the $edge edge from [lindex $names 0] to [lindex $names end]"
}

# List bus bits from the most significant
proc bits {name msb} {
  set names {}
  for {set bit $msb} {$bit >= 0} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]

# Transmit I/Q on the west edge
set west_pins [concat [bits tx_i 15] [bits tx_q 15] tx_valid]
place_edge_pins west $west_pins $middle_y $pin_pitch_west

# Supply modulator enables centred on the east edge
set sm_pins [bits sm_enable 61]
place_edge_pins east $sm_pins $middle_y $pin_pitch_east

# RF DAC path below them
set dac_pins [concat [bits dac_i 15] [bits dac_q 15] dac_valid]
set dac_centre [expr {$middle_y - (31 + 4 + 16) * $pin_pitch_east}]
place_edge_pins east $dac_pins $dac_centre $pin_pitch_east

# AHB in the middle of the north edge, hclk and hresetn between inputs and outputs
set north_pins [concat hsel [bits haddr 11] [bits htrans 1] hwrite [bits hsize 2] [bits hburst 2] [bits hprot 3] \
  [bits hwdata 31] hready hclk hresetn [bits hrdata 31] hreadyout hresp]
place_edge_pins north $north_pins $middle_x $pin_pitch_north

# Clock, reset and scan in the middle of the south edge, clk at the centre
set south_pins [concat [bits scan_in 7] scan_en rst_n clk scan_mode [bits scan_out 7]]
place_edge_pins south $south_pins $middle_x $pin_pitch_south

# Check that every pin is placed and none sits over a macro
# A macro flush with the north or south edge (within one row of it) would leave a pin above it with no way down to the logic.
set halo [expr {round($macro_halo * $dbu)}]
foreach bterm [$block getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    error "floorplan: pin [$bterm getName] is not placed"
  }
  set box [$bterm getBBox]
  foreach inst $macros {
    set macro_box [$inst getBBox]
    set flush [expr {[$macro_box yMax] > [$core yMax] - $row_height || [$macro_box yMin] < [$core yMin] + $row_height}]
    set side_pin [expr {[$box yMin] >= [$core yMax] || [$box yMax] <= [$core yMin]}]
    if {$flush && $side_pin && [$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo} {
      error "floorplan: pin [$bterm getName] sits over [$inst getName]"
    }
  }
}

# Insert taps and end caps
# The halo keeps rows 2.16 um off the macros, which leaves the router room at their pin edges.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Reserve room at the macro pins
# A soft blockage in front of each pin edge keeps global placement out and leaves space for the hold buffers that the SRAM inputs need after the clock tree. The legalizer treats a partial blockage as a hard one, so a soft one is used.
foreach inst $macros {
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set region [list [expr {$west - $macro_halo - $pin_access_depth}] $low [expr {$west - $macro_halo}] $high]
  } else {
    set region [list [expr {$east + $macro_halo}] $low [expr {$east + $macro_halo + $pin_access_depth}] $high]
  }
  create_blockage -region $region -soft
}

# Swap in the scan flops
source flow/scan_swap.tcl

# Write the floorplan
write_db $build_dir/2_floorplan.odb
write_verilog $build_dir/2_floorplan.v
puts "floorplan: wrote $build_dir/2_floorplan.odb"

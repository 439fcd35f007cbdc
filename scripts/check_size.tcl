# Cell count and utilization

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]

# Read the database
if {![file isfile $database]} {
  error "size: missing $database"
}
puts "size: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "size: $database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Sort the instances by class
# Fill cells are the LEF class CORE SPACER, which in this kit also covers the decaps.
set counts [dict create cells 0 placed 0 taps 0 fillers 0 macros 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type eq "CORE_SPACER"} {
    dict incr counts fillers
  } elseif {[string match CORE* $type]} {
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced]} {
      dict incr counts placed
    }
  } else {
    error "size: [$inst getName] is a $type ([$master getName]), which is neither a cell nor a macro"
  }
}
dict with counts {
  puts "size: $cells standard cells ($placed placed), $taps taps, $fillers fill cells, $macros macros"
}

# Count the placed cells by kind
# The scan enable tree is found from the port through its buffers. Hold and repair cells are known by the names that the repair commands give them.
# A clock cell drives a net of signal type CLOCK, as the tree buffers, the clock gates and the SRAM clock buffers do. The SRAM clock buffers are named after their pin (u_table_bank0_u_macro_clk_buffer), so a name rule misses them.
set scan_tree {}
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    dict set scan_tree [$inst getName] 1
    lappend pending [[$inst findITerm Y] getNet]
  }
}
set kinds [dict create logic 0 clock 0 hold 0 scan 0 repair 0]
set clock_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} continue
  set name [$inst getName]
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    dict set clock_cells $name 1
    dict incr kinds clock
  } elseif {[string match hold* $name]} {
    dict incr kinds hold
  } elseif {[dict exists $scan_tree $name] || [regexp {^scan_in_\d+_buffer} $name]} {
    dict incr kinds scan
  } elseif {[regexp {^(rebuffer|split|place|wire|max_|input|output|gate_clone|clone)} $name]} {
    dict incr kinds repair
  } else {
    dict incr kinds logic
  }
}
dict with kinds {
  puts "size: placed cells by kind: $logic logic, $clock clock, $hold hold, $scan scan, $repair repair and port buffers"
}

# Check that every SRAM clock pin is driven by a clock cell
# A database whose nets have lost their signal type would count the whole tree as logic, so it stops here.
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "size: SRAM clock pin $pin is not connected"
    }
    set drivers [lmap driver [$net getITerms] {expr {[$driver isOutputSignal] ? [[$driver getInst] getName] : [continue]}}]
    if {[llength $drivers] != 1 || ![dict exists $clock_cells [lindex $drivers 0]]} {
      error "size: SRAM clock pin $pin is driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}], which is not counted as a clock cell"
    }
    incr sram_pins
  }
}
if {$sram_pins == 0} {
  error "size: $database holds no SRAM clock pin"
}
puts "size: $sram_pins SRAM clock pins, each driven by a clock cell"

# Compare the placed cells with the plan
# The band of 20% either side of the planned count is the project's own.
set planned_cells 50000
set cell_band {40000 60000}
set placed [dict get $counts placed]
lassign $cell_band low high
set deviation [expr {100.0 * ($placed - $planned_cells) / $planned_cells}]
set cells_ok [expr {$placed >= $low && $placed <= $high}]
puts [format "size: %d placed cells, %+.1f%% from the planned %d, band %d to %d: %s" \
  $placed $deviation $planned_cells $low $high [expr {$cells_ok ? "ok" : "FAILED"}]]

# Compute the core utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$core_area <= 0} {
  error "size: $database has no core area"
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
lassign $utilization_range low high
set utilization_ok [expr {$utilization >= $low && $utilization <= $high}]
puts [format "size: utilization %.1f%% (cells %.1f, taps %.1f, macros %.1f over a core of %.1f um2), range %.0f%% to %.0f%%: %s" \
  [expr {100 * $utilization}] $cell_area $tap_area $macro_area $core_area \
  [expr {100 * $low}] [expr {100 * $high}] [expr {$utilization_ok ? "ok" : "FAILED"}]]

# Give the verdict
if {!$cells_ok || !$utilization_ok} {
  puts "size: FAIL on [file tail $database]"
  exit 1
}
puts "size: PASS on [file tail $database]"

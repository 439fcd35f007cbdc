# Modulator loop slack and Vt mix

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "runs/loop_report.rst"}]
set rtl_dir [expr {[info exists ::env(CHECK_RTL)] ? $::env(CHECK_RTL) : "rtl"}]
set_thread_count $threads

# Name the commit that built the database
if {[info exists ::env(CHECK_COMMIT)] && $::env(CHECK_COMMIT) ne ""} {
  set commit $::env(CHECK_COMMIT)
  set commit_source "given by CHECK_COMMIT"
} elseif {[catch {exec git rev-parse --short HEAD} commit]} {
  error "loop_vt: no commit to name, set CHECK_COMMIT ($commit)"
} else {
  set commit_source "the checkout's HEAD"
}
puts "loop_vt: database of commit $commit, $commit_source"

# Read the database with both Vt libraries
if {![file isfile $database]} {
  error "loop_vt: missing $database"
}
puts "loop_vt: reading $database"
read_views
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "loop_vt: $database holds no block"
}
set_wire_parasitics

# Propagate the clocks once a tree exists
# A built tree leaves buffers between the clk port and the registers, where before it the port drives clock pins and gates only.
set clock_buffers 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
    incr clock_buffers
  }
}
if {$clock_buffers} {
  set ::clock_tree_built 1
}
read_constraints func
puts "loop_vt: clocks [expr {$clock_buffers ? "propagated through the tree" : "ideal, no tree yet"}]"

# Annotate the wires
if {$spef ne ""} {
  if {![file isfile $spef]} {
    error "loop_vt: missing $spef"
  }
  read_spef -corner ss $spef
  set parasitics "the parasitics of ``$spef``"
  puts "loop_vt: parasitics from $spef"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from the placement"
  puts "loop_vt: parasitics estimated from the placement"
}

# Count the bits of the registers that an RTL file declares under a name pattern
proc declared_bits {rtl_file pattern} {
  set channel [open $rtl_file]
  set text [read $channel]
  close $channel
  set bits 0
  foreach {match msb name} [regexp -all -inline {logic\s*\[(\d+):0\]\s*(\w+)\s*;} $text] {
    if {[string match $pattern $name]} {
      incr bits [expr {$msb + 1}]
    }
  }
  return $bits
}

# Give the routed length of a net per layer in um
# Each segment is measured from one wire point to the next on the layer in force, so vias and patches add nothing.
set wire_decoder [odb::dbWireDecoder]
set dbu [$block getDbUnitsPerMicron]
proc layer_lengths {db_net} {
  global wire_decoder dbu
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    error "loop_vt: net [$db_net getName] on a loop path has no routed wire"
  }
  set lengths {}
  set last {}
  $wire_decoder begin $wire
  while {[set opcode [$wire_decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$wire_decoder getPoint] : [$wire_decoder getPoint_ext]}] 0 1]
      if {$last ne ""} {
        set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
        set layer [[$wire_decoder getLayer] getName]
        if {[dict exists $lengths $layer]} {
          set length [expr {[dict get $lengths $layer] + $length}]
        }
        dict set lengths $layer $length
      }
      set last $point
    }
  }
  if {[dict size $lengths] == 0} {
    error "loop_vt: net [$db_net getName] on a loop path has a wire without segments"
  }
  return $lengths
}

# Describe a timed path stage by stage
# The path ends are read at once, because the next timing query frees them.
proc describe_path {path_end} {
  set stages {}
  set last_instance ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set instance [get_cells -quiet -of_objects $pin]
    if {$instance eq ""} {
      error "loop_vt: path point [get_full_name $pin] is not on a cell"
    }
    set name [get_full_name $instance]
    if {$name ne $last_instance} {
      set master [[sta::sta_to_db_inst $instance] getMaster]
      lappend stages [dict create instance $name master [$master getName] arrival 0.0 net "" lengths {}]
      set last_instance $name
    }
    set stage [lindex $stages end]
    dict set stage arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -of_objects $pin]
      dict set stage net [get_full_name $net]
      dict set stage lengths [layer_lengths [sta::sta_to_db_net $net]]
    }
    lset stages end $stage
  }
  if {[llength $stages] < 2} {
    error "loop_vt: path to [get_full_name [get_property $path_end endpoint]] has fewer than two cells"
  }
  return [dict create \
    slack [get_property $path_end slack] \
    startpoint [get_full_name [get_property $path_end startpoint]] \
    endpoint [get_full_name [get_property $path_end endpoint]] \
    stages $stages]
}

# Sum the wire, layers and SLVT cells of a described path
proc path_totals {path} {
  set wire 0.0
  set layers {}
  set slvt 0
  foreach stage [dict get $path stages] {
    dict for {layer length} [dict get $stage lengths] {
      set wire [expr {$wire + $length}]
      dict incr layers $layer 0
    }
    if {[string match *_SL [dict get $stage master]]} {
      incr slvt
    }
  }
  set cells [llength [dict get $path stages]]
  return [dict create depth [expr {$cells - 2}] cells $cells slvt $slvt wire $wire \
    layers [lsort -dictionary [dict keys $layers]]]
}

# Find the worst setup path at SS between two sets, stage by stage or by its ends only
proc worst_path {from to {stages 1}} {
  set paths [find_timing_paths -path_delay max -scenes ss -sort_by_slack -from $from -to $to]
  if {[llength $paths] == 0} {
    return {}
  }
  set path_end [lindex $paths 0]
  if {$stages} {
    return [describe_path $path_end]
  }
  return [dict create \
    slack [get_property $path_end slack] \
    startpoint [get_full_name [get_property $path_end startpoint]] \
    endpoint [get_full_name [get_property $path_end endpoint]]]
}

# Name the kind of a register that starts a path into a loop
proc start_kind {name} {
  if {[string match u_*reset.release* $name]} {
    return "reset retiming"
  }
  if {[string match u_config.* $name]} {
    return "configuration"
  }
  return "datapath"
}

# Time both loops at the slow corner
# The loop is state register to state register only. Paths from reset retiming
# flops, configuration registers and datapath registers into the state are
# timed apart and kept out of the loop figure.
set loops {
  requantizer {
    label "requantizer state update"
    rtl etm_requantizer.sv
    instance u_requantizer
    register error_state*_q
    note "``error_state2_q`` takes the earlier sample's error e0 and ``error_state1_q`` the later sample's error e1, into which e0 is fed ahead. ``error_state3_q`` and ``error_state4_q`` only shift."
  }
  pointer {
    label "DWA pointer update"
    rtl etm_dwa.sv
    instance u_dwa
    register pointer_q
    note "The pointer advances by both codes of the cycle, modulo 31."
  }
}
set results {}
foreach loop [dict keys $loops] {
  set label [dict get $loops $loop label]
  set rtl_file [file join $rtl_dir [dict get $loops $loop rtl]]
  set register [dict get $loops $loop register]
  set pattern [dict get $loops $loop instance].$register*

  # Match the state registers against the RTL
  if {![file isfile $rtl_file]} {
    error "loop_vt: missing $rtl_file"
  }
  set bits [declared_bits $rtl_file $register]
  if {$bits == 0} {
    error "loop_vt: $rtl_file declares no register $register"
  }
  set cells [get_cells -quiet $pattern]
  set d_pins [get_pins -quiet $pattern/D]
  if {[llength $cells] != $bits || [llength $d_pins] != $bits} {
    error "loop_vt: $pattern matches [llength $cells] registers and [llength $d_pins] D pins, $rtl_file declares $bits bits"
  }
  puts "loop_vt: $label, $bits registers $pattern, as $rtl_file declares"

  # Take the worst loop path
  set worst [worst_path $cells $d_pins]
  if {$worst eq ""} {
    error "loop_vt: no timed path from and to $pattern"
  }
  dict set worst totals [path_totals $worst]
  puts [format "loop_vt: %s worst setup slack %.1f ps at ss, %s to %s, depth %d" $label \
    [dict get $worst slack] [dict get $worst startpoint] [dict get $worst endpoint] [dict get $worst totals depth]]

  # Take the worst loop path into each state register
  set captures {}
  foreach name [lsort -unique [lmap cell $cells {regsub {(\[\d+\])?_reg$} [get_full_name $cell] {}}]] {
    set capture [worst_path $cells [get_pins $name*/D]]
    if {$capture eq ""} {
      error "loop_vt: no loop path into $name"
    }
    dict set capture totals [path_totals $capture]
    dict set captures $name $capture
  }

  # Time the other starts apart
  set cell_names [lmap cell $cells {get_full_name $cell}]
  set starts {}
  foreach cell [get_fanin -to $d_pins -flat -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {$name in $cell_names} continue
    dict lappend starts [regsub {(\[\d+\])?_reg$} $name {}] $cell
  }
  set others {}
  foreach name [lsort [dict keys $starts]] {
    set other [worst_path [dict get $starts $name] $d_pins 0]
    if {$other eq ""} {
      error "loop_vt: $name reaches $pattern but no path is timed"
    }
    dict set other kind [start_kind $name]
    dict set others $name $other
    puts [format "loop_vt: %s apart, %s %s, %.1f ps" $label [dict get $other kind] $name [dict get $other slack]]
  }
  set port_path [worst_path [all_inputs -no_clocks] $d_pins 0]
  if {$port_path ne ""} {
    dict set port_path kind "input port"
    dict set others [dict get $port_path startpoint] $port_path
  }

  dict set results $loop [dict create label $label note [dict get $loops $loop note] pattern $pattern bits $bits \
    worst $worst captures $captures others $others]
}

# Count the SLVT cells
# Taps, fillers and decaps are left out, as are the macros.
set cell_count 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cell_count == 0} {
  error "loop_vt: $database holds no standard cells"
}
set slvt_share [expr {100.0 * $slvt / $cell_count}]
set slvt_limit 25.0
puts [format "loop_vt: SLVT %d of %d standard cells, %.1f%%, limit %.0f%%" $slvt $cell_count $slvt_share $slvt_limit]

# Count the SLVT cells on the worst loop paths
set path_cells 0
set path_slvt 0
dict for {loop result} $results {
  incr path_cells [dict get $result worst totals cells]
  incr path_slvt [dict get $result worst totals slvt]
}
set path_slvt_share [expr {100.0 * $path_slvt / $path_cells}]
puts [format "loop_vt: SLVT %d of %d cells on the worst loop paths, %.1f%%" $path_slvt $path_cells $path_slvt_share]

# Give the verdict
set database_name [file tail $database]
set failures {}
dict for {loop result} $results {
  if {[dict get $result worst slack] < 0} {
    lappend failures "negative slack on the [dict get $result label]"
  }
}
if {$slvt_share > $slvt_limit} {
  lappend failures "SLVT share above the limit"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]

# Format a slack, a share and a Vt
proc ps {value} {
  return [format %+.1f $value]
}
proc share {count total} {
  return [format "%d of %d (%.1f%%)" $count $total [expr {100.0 * $count / $total}]]
}
proc vt_of {master} {
  set flavours {SL SLVT L LVT R RVT}
  set suffix [lindex [split $master _] end]
  return [expr {[dict exists $flavours $suffix] ? [dict get $flavours $suffix] : $suffix}]
}

# Write a list table, one list per row
proc rst_table {channel widths rows} {
  puts $channel ".. list-table::"
  puts $channel "   :header-rows: 1"
  puts $channel "   :widths: $widths"
  puts $channel ""
  foreach row $rows {
    set first 1
    foreach cell $row {
      puts $channel [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts $channel ""
}

# Write the report
puts "loop_vt: writing $report_file"
set report [open $report_file w]
set title "Modulator loop and Vt report"
puts $report $title
puts $report [string repeat = [string length $title]]
puts $report ""
puts $report "This file is generated by ``make loop-vt-check`` (``scripts/check_loop_vt.tcl``),"
puts $report "which rewrites it on every run. It was made from the routed database"
puts $report "``$database``, built by the flow at commit ``$commit``"
puts $report "($commit_source), with $parasitics."
puts $report "Setup is timed in the functional mode at the SS corner with"
puts $report "[expr {$clock_buffers ? "propagated clocks" : "ideal clocks"}] and the uncertainty and derates of the constraints."
puts $report ""
if {[info exists ::env(CHECK_NOTE)] && $::env(CHECK_NOTE) ne ""} {
  puts $report $::env(CHECK_NOTE)
  puts $report ""
}
puts $report "A loop is timed from its state registers back to them. Logic depth counts the"
puts $report "cells between the launching and the capturing flop, and the cell count"
puts $report "includes both flops. The wire length is the routed length of every net driven"
puts $report "along the path, each net with all its branches, read from the database. The"
puts $report "SLVT share of all cells leaves out taps, fillers, decaps and the SRAM macros."
puts $report ""

set rows [list {item measured bar result}]
dict for {loop result} $results {
  set slack [dict get $result worst slack]
  lappend rows [list "[dict get $result label], worst setup slack" "[ps $slack] ps" "at least 0" \
    [expr {$slack < 0 ? "fail" : "pass"}]]
}
lappend rows [list "SLVT share of all standard cells" [share $slvt $cell_count] "at most [format %.0f $slvt_limit]%" \
  [expr {$slvt_share > $slvt_limit ? "fail" : "pass"}]]
lappend rows [list "SLVT share of the cells on both worst loop paths" [share $path_slvt $path_cells] "none" "reported"]
puts $report "Results"
puts $report "-------"
puts $report ""
rst_table $report "40 25 15 10" $rows
puts $report "Verdict: **$verdict**[expr {[llength $failures] ? ", [join $failures {, }]" : ""}]."
puts $report ""

puts $report "Worst loop paths"
puts $report "----------------"
puts $report ""
set rows [list {loop "slack (ps)" startpoint endpoint "logic depth" cells "SLVT cells" "wire (um)" layers}]
dict for {loop result} $results {
  set worst [dict get $result worst]
  set totals [dict get $worst totals]
  lappend rows [list [dict get $result label] [ps [dict get $worst slack]] \
    "``[dict get $worst startpoint]``" "``[dict get $worst endpoint]``" \
    [dict get $totals depth] [dict get $totals cells] [dict get $totals slvt] \
    [format %.1f [dict get $totals wire]] [join [dict get $totals layers] {, }]]
}
rst_table $report "14 8 22 22 7 6 6 7 8" $rows

dict for {loop result} $results {
  set label [dict get $result label]
  set heading "[string toupper [string index $label 0]][string range $label 1 end]"
  puts $report $heading
  puts $report [string repeat ~ [string length $heading]]
  puts $report ""
  puts $report "The state is the [dict get $result bits] registers ``[dict get $result pattern]``."
  puts $report [dict get $result note]
  puts $report "The worst loop path into each register:"
  puts $report ""
  set rows [list {"capture register" "slack (ps)" startpoint "logic depth" "wire (um)"}]
  dict for {name capture} [dict get $result captures] {
    lappend rows [list "``$name``" [ps [dict get $capture slack]] "``[dict get $capture startpoint]``" \
      [dict get $capture totals depth] [format %.1f [dict get $capture totals wire]]]
  }
  rst_table $report "28 10 36 10 10" $rows

  puts $report "Stages of the worst loop path:"
  puts $report ""
  set rows [list {cell type Vt "arrival (ps)" "net driven" "wire (um)" layers}]
  foreach stage [dict get $result worst stages] {
    set lengths [dict get $stage lengths]
    set wire 0.0
    foreach length [dict values $lengths] {
      set wire [expr {$wire + $length}]
    }
    lappend rows [list "``[dict get $stage instance]``" "``[dict get $stage master]``" [vt_of [dict get $stage master]] \
      [format %.1f [dict get $stage arrival]] \
      [expr {[dict get $stage net] eq "" ? "" : "``[dict get $stage net]``"}] \
      [expr {[dict size $lengths] ? [format %.1f $wire] : ""}] \
      [join [lsort -dictionary [dict keys $lengths]] {, }]]
  }
  rst_table $report "26 22 6 10 20 8 8" $rows
}

puts $report "Paths into the state apart from the loop"
puts $report "----------------------------------------"
puts $report ""
puts $report "These paths end at the state registers but start elsewhere, so they are not"
puts $report "counted as the loop. Sign-off times them with every other path."
puts $report ""
set rows [list {loop kind "start register" "slack (ps)" startpoint endpoint}]
dict for {loop result} $results {
  dict for {name other} [dict get $result others] {
    lappend rows [list [dict get $result label] [dict get $other kind] "``$name``" [ps [dict get $other slack]] \
      "``[dict get $other startpoint]``" "``[dict get $other endpoint]``"]
  }
}
rst_table $report "14 12 20 8 23 23" $rows
close $report

# Stop on a missed bar
dict for {loop result} $results {
  puts [format "loop_vt: %s %s slack %.1f ps" $database_name [dict get $result label] [dict get $result worst slack]]
}
puts [format "loop_vt: %s SLVT %.1f%%" $database_name $slvt_share]
if {[llength $failures]} {
  puts "loop_vt: FAIL on $database_name, [join $failures {, }]"
  exit 1
}
puts "loop_vt: PASS on $database_name"

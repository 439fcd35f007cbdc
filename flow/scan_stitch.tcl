# margao_etm scan stitching

source flow/settings.tcl
source flow/summary.tcl
set_thread_count $threads
read_views
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Find the clock port behind a clock pin
# Only clock gates stand between the ports and the flops before the tree is built.
proc clock_root {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# Sort the scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni $scan_chain_clocks} {
    error "scan: [$inst getName] is clocked from '$root', not from $scan_chain_clocks"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}
dict for {clock flops} $domains {
  puts "scan: [llength $flops] scan flops on $clock"
}

# Order flops along a U through a column
# The west half is walked north row by row and the east half back south, each row in alternating direction, so that both ends of the chain lie at the south edge with the scan pins.
proc column_order {flops} {
  set sorted [lsort -integer -index 0 $flops]
  set half [expr {[llength $sorted] / 2}]
  set order {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] north [list 1 0] {
    set rows {}
    foreach flop $part {
      dict lappend rows [lindex $flop 1] $flop
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {!$north} {
      set row_keys [lreverse $row_keys]
    }
    set eastward 1
    foreach key $row_keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap flop $row {lindex $flop 2}]
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# Cut the core flops into balanced columns
set chains {}
set core_flops [lsort -integer -index 0 [dict get $domains [lindex $scan_chain_clocks 0]]]
set total [llength $core_flops]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_core_chains}]
  set last [expr {($chain + 1) * $total / $scan_core_chains - 1}]
  lappend chains [column_order [lrange $core_flops $first $last]]
}
lappend chains [column_order [dict get $domains [lindex $scan_chain_clocks 1]]]

# Keep each synchronizer pair adjacent
# A first stage is followed on its chain by its own second stage, so its QN reaches no other flop and no chain ends on it.
set stitched {}
foreach order $chains {
  foreach inst $order {
    set name [$inst getName]
    if {[regexp $scan_sync_second $name]} continue
    lappend chain_order $inst
    if {[regexp $scan_sync_first $name]} {
      regsub {meta_q} $name sync_q partner
      set second [$block findInst $partner]
      if {$second eq "NULL"} {
        error "scan: no second stage $partner after $name"
      }
      lappend chain_order $second
    }
  }
  if {[regexp $scan_sync_first [[lindex $chain_order end] getName]]} {
    error "scan: chain [llength $stitched] ends on [[lindex $chain_order end] getName]"
  }
  lappend stitched $chain_order
  unset chain_order
}

# Check that every flop is on exactly one chain
set placed [llength [concat {*}$stitched]]
set flops [llength [concat {*}[dict values $domains]]]
if {$placed != $flops || [llength [lsort -unique [concat {*}$stitched]]] != $flops} {
  error "scan: $placed places on the chains for $flops scan flops"
}

# Connect a scan input port through its buffer
# insert_buffer appends a number to the names that it is given, so the new net is found from the buffer.
proc scan_input {port} {
  global block port_buffer
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 1.0}]]
  set base [string map {[ _ ] {}} $port]
  set buffer [insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${base}_buffer -location $location]
  return [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
}

# Find the net that drives a scan output port
# The RTL ties each scan output low, and placement left a port buffer after the tie cell.
proc scan_output {port} {
  global block
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "scan: $port has no port buffer"
}

# Stitch the chains
set description [open $reports/scan_chains.txt w]
puts $description "# Generated by flow/scan_stitch.tcl from $build_dir/4_place.odb."
puts $description "# Instances are named as in the netlist, without the escape."
puts $description "# Each link runs from QN to SI, so a flop holds the value shifted in from scan_in inverted once per flop ahead of it."
puts $description "# chain clock length scan_out_inverted"
puts $description "#   position instance inverted"
set chain 0
foreach order $stitched {
  set clock [expr {$chain < $scan_core_chains ? [lindex $scan_chain_clocks 0] : [lindex $scan_chain_clocks 1]}]
  set previous [scan_input "$scan_in_port\[$chain\]"]
  set wire 0.0
  set last_location ""
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set location [$inst getLocation]
    if {$last_location ne ""} {
      set wire [expr {$wire + abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
    }
    set last_location $location
  }

  # Replace the tie cell with the last QN
  set buffer_input [scan_output "$scan_out_port\[$chain\]"]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  # Describe the chain
  set length [llength $order]
  set dbu [$block getDbUnitsPerMicron]
  puts $description "chain $chain $clock $length [expr {$length % 2}]"
  set position 0
  foreach inst $order {
    puts $description "  $position [string map {\\ {}} [$inst getName]] [expr {$position % 2}]"
    incr position
  }
  puts [format "scan: chain %d on %s, %d flops, %.0f um of links, from %s to %s" $chain $clock $length \
    [expr {$wire / $dbu}] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
close $description

# Check every scan flop
set loose 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq [[$inst findITerm QN] getNet]} {
    incr loose
  }
}
if {$loose} {
  error "scan: $loose scan flops are still looped on themselves"
}
puts "scan: every scan flop is on a chain, wrote $reports/scan_chains.txt"

# Legalize the port buffers
detailed_placement
check_placement -verbose

# Buffer the scan enable
# Both modes hold scan_en constant, so repair_design would leave its one port buffer driving every SE pin. The case analysis is lifted for this repair only.
set_wire_parasitics
read_constraints func
set_dont_use $dont_use_cells
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
set_case_analysis 0 [get_ports $scan_enable_port]
set port_buffer_inst [[lindex [[[$block findBTerm $scan_enable_port] getNet] getITerms] 0] getInst]
set se_loads [llength [[[$port_buffer_inst findITerm Y] getNet] getITerms]]
puts "scan: $scan_enable_port port buffer drives [expr {$se_loads - 1}] pins after repair"

# Report timing with the links in place
estimate_parasitics -placement
stage_summary scan

# Write the stitched placement
write_db $build_dir/4_1_scan.odb
write_verilog $build_dir/4_1_scan.v
puts "scan: wrote $build_dir/4_1_scan.odb"

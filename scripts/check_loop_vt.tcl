# Modulator loop slack and Vt mix

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set_thread_count $threads

# Read the database with both Vt libraries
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
  puts "loop_vt: parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "loop_vt: parasitics estimated from the placement"
}

# Time the loop at the slow corner
set loop_registers u_requantizer.error_state*_q*
set loop_cells [get_cells $loop_registers]
if {[llength $loop_cells] < 44} {
  error "loop_vt: $loop_registers matches [llength $loop_cells] registers, fewer than the 44 of the four error states"
}
set paths [find_timing_paths -path_delay max -scenes ss -sort_by_slack \
  -from [get_pins $loop_registers/CLK] -to [get_pins $loop_registers/D]]
if {[llength $paths] == 0} {
  error "loop_vt: no timed path from and to $loop_registers"
}
set worst [lindex $paths 0]
set loop_slack [get_property $worst slack]
puts [format "loop_vt: loop worst setup slack %.1f ps at ss, %s to %s" $loop_slack \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

# Count the SLVT cells
# Taps, fillers and decaps are left out, as are the macros.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "loop_vt: $database holds no standard cells"
}
set slvt_share [expr {100.0 * $slvt / $cells}]
set slvt_limit 25.0
puts [format "loop_vt: SLVT %d of %d standard cells, %.1f%%, limit %.0f%%" $slvt $cells $slvt_share $slvt_limit]

# Give the verdict
set name [file tail $database]
set failures {}
if {$loop_slack < 0} {
  lappend failures "negative loop slack"
}
if {$slvt_share > $slvt_limit} {
  lappend failures "SLVT share above the limit"
}
puts [format "loop_vt: %s loop slack %.1f ps, SLVT %.1f%%" $name $loop_slack $slvt_share]
if {[llength $failures]} {
  puts "loop_vt: FAIL on $name, [join $failures {, }]"
  exit 1
}
puts "loop_vt: PASS on $name"

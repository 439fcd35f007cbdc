# margao_etm clock report

source flow/settings.tcl
set stage $::env(CLOCK_STAGE)
set reports $build_dir/reports
set_thread_count $threads

# Read the kit at three corners
# Clock slew is judged at the typical corner and the port window at every corner, so this runs in a session of its own.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
suppress_message STA 1212
suppress_message STA 1140
define_corners tt ss ff
foreach {corner kit_corner} {tt TT ss SS ff FF} {
  foreach lib [concat [kit_libs $kit_corner] [driver_libs $kit_corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/$stage.odb
set_wire_parasitics
set ::clock_tree_built 1
read_constraints func

# Annotate the wires
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
  foreach corner {tt ss ff} {
    read_spef -corner $corner $spef
  }
  puts "clock: $stage with extracted parasitics"
} else {
  estimate_parasitics -placement
  puts "clock: $stage with placement estimates"
}

# Measure slew at every register clock pin
# The pin property gives the worst corner, so the 20 worst pins are read again at tt alone.
set slews {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  lappend slews [list $pin [get_property $pin slew_max]]
}
set worst_slew 0.0
set worst_pin ""
foreach entry [lrange [lsort -real -decreasing -index 1 $slews] 0 19] {
  set pin [lindex $entry 0]
  tee -quiet -variable slew_log [list report_slews -scenes tt $pin]
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $slew_log] {
    if {$value > $worst_slew} {
      set worst_slew $value
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "clock: worst register clock slew at tt %.1f ps at %s" $worst_slew $worst_pin]

# Find the registers on port paths
proc port_registers {clock} {
  set names {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path endpoint_clock]] ne $clock} continue
    lappend names [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    if {[get_full_name [get_property $path endpoint_clock]] ne $clock} continue
    lappend names [get_full_name [get_cells -of_objects $start]]
  }
  # Add the chain ends, which meet the scan pins in shift mode
  set chains [open $::reports/scan_chains.txt]
  set chain_clocks {}
  set chain_flops {}
  foreach line [split [read $chains] \n] {
    if {[regexp {^chain (\d+) (\S+)} $line -> chain chain_clock]} {
      dict set chain_clocks $chain $chain_clock
    } elseif {[regexp {^\s+\d+ (\S+)} $line -> flop]} {
      dict lappend chain_flops $chain $flop
    }
  }
  close $chains
  dict for {chain flops} $chain_flops {
    if {[dict get $chain_clocks $chain] eq $clock} {
      lappend names [lindex $flops 0] [lindex $flops end]
    }
  }
  return [lsort -unique $names]
}

# Compare port registers with the mean arrival
set report [open $reports/${stage}_clock.rpt w]
puts $report [format "worst register clock slew at tt: %.1f ps (%s)" $worst_slew $worst_pin]
set window $clock_port_window
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set means {}
foreach clock {clk hclk} {
  set pins [dict get $latencies $clock]
  set port_cells [port_registers $clock]
  foreach corner {tt ss ff} {
    set times {}
    dict for {pin corners} $pins {
      lappend times [expr {1e12 * [dict get $corners $corner]}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set outside 0
    set outliers {}
    set farthest 0.0
    dict for {pin corners} $pins {
      set cell [get_full_name [$pin instance]]
      if {$cell ni $port_cells} continue
      set offset [expr {1e12 * [dict get $corners $corner] - $mean}]
      if {abs($offset) > abs($farthest)} {
        set farthest $offset
      }
      if {abs($offset) > $window} {
        incr outside
        lappend outliers [format "  %s %s %+.1f ps" $corner [get_full_name $pin] $offset]
      }
    }
    dict set means $clock $corner $mean
    set line [format "%s %s: %d registers, latency mean %.1f ps, from %.1f to %.1f ps, skew %.1f ps; %d port registers, farthest %+.1f ps from the mean, %d outside %.0f ps" \
      $clock $corner [llength $times] $mean $low $high [expr {$high - $low}] [llength $port_cells] $farthest $outside $window]
    puts $report $line
    puts "clock: $line"
    foreach outlier $outliers {
      puts $report $outlier
      puts "clock: $outlier"
    }
  }
}

# Check the SRAM clock pins against the flops
# The slew limit is judged at tt, as for the registers.
foreach inst [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $inst -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    tee -quiet -variable slew_log [list report_slews -scenes tt $pin]
    set pin_slew 0.0
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $slew_log] {
      set pin_slew [expr {max($pin_slew, $value)}]
    }
    set line [format "%s at ss: arrival %.1f ps, %+.1f ps from the clk registers' mean; slew at tt %.1f ps" \
      [get_full_name $pin] $arrival [expr {$arrival - [dict get $means clk ss]}] $pin_slew]
    puts $report $line
    puts "clock: $line"
  }
}

# Estimate the clock network's power at tt
# The timer's default activity toggles every clock net at its clock's rate, as the sustained workload does with the datapath gates open. The figure follows the tree alone, so trees compare on it from the tree stage on; sign-off's clock_power_mw uses the workload's own activity and read 3.92 mW on the build of commit 80d0655, where this read 3.88 mW at the tree stage and 3.79 mW on the routed database.
tee -quiet -variable power_log [list report_power -scene tt -digits 4]
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_log -> internal switching leakage total]} {
  error "clock: no Clock row in the power report"
}
set line [format "clock network power at tt, default activity: %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" \
  [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
puts $report $line
puts "clock: $line"
close $report

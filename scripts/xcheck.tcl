# Four-state reset check

package require json
source flow/settings.tcl
source scripts/cell_models.tcl

set view [expr {$argc > 0 ? [lindex $argv 0] : "rtl"}]
set design_file [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "design.json"}]
set tb_dir [expr {[info exists ::env(CHECK_TB)] ? $::env(CHECK_TB) : "tb"}]
set model_dir [expr {[info exists ::env(CHECK_MODELS)] ? $::env(CHECK_MODELS) : "models"}]
set work_dir [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/own_checks"}]/xcheck_$view
set bench $tb_dir/margao_etm_xcheck_tb.sv

proc fail {text} {
  puts "xcheck: FAIL, $text"
  exit 1
}

# Find the tools
foreach tool [expr {$view eq "netlist" ? {iverilog vvp timeout yosys} : {iverilog vvp timeout}}] {
  if {[auto_execok $tool] eq ""} {
    fail "$tool not found"
  }
}

# Collect the sources
set models [lsort [glob -nocomplain $model_dir/*.sv]]
if {[llength $models] != 2} {
  fail "expected the two memory models in $model_dir/, found [llength $models]"
}
lappend models $tb_dir/ICGx2_ASAP7_75t_L.sv
set defines {}
switch -- $view {
  rtl {
    set root [expr {$argc > 1 ? [lindex $argv 1] : "."}]
    if {![file isfile $design_file]} {
      fail "missing $design_file"
    }
    set design [json::json2dict [read [open $design_file]]]
    set sources $models
    foreach file [dict get $design files] {
      lappend sources [file join $root $file]
    }
  }
  netlist {
    set netlist [expr {$argc > 1 ? [lindex $argv 1] : "$build_dir/1_synth.v"}]
    set sources [list $netlist {*}$models]
    lappend defines -DNETLIST
  }
  default {
    fail "unknown view $view, give rtl or netlist"
  }
}
lappend sources $bench
foreach file $sources {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
puts "xcheck: [expr {$view eq "rtl" ? "RTL listed in $design_file" : $netlist}], bench $bench"
file mkdir $work_dir

# Model the cells of the netlist
if {$view eq "netlist"} {
  if {[catch {cell_models $netlist $work_dir $models} files]} {
    fail $files
  }
  set sources [list $netlist {*}$files $bench]
  puts "xcheck: cell models from the kit's SS Liberty in $work_dir"
}

# Compile
puts "xcheck: compiling the $view view with Icarus ([llength $sources] files)"
set compile_seconds 300
set start [clock seconds]
set compile [list timeout $compile_seconds iverilog -g2012 -o $work_dir/xcheck.vvp -s margao_etm_xcheck_tb {*}$defines {*}$sources]
if {[catch {exec {*}$compile >& $work_dir/compile.log} message options]} {
  set status [lindex [dict get $options -errorcode] end]
  puts [join [lrange [split [read [open $work_dir/compile.log]] \n] end-20 end] \n]
  fail [expr {$status == 124 ? "compile timed out after $compile_seconds s" : "compile failed, see $work_dir/compile.log"}]
}
puts "xcheck: compiled in [expr {[clock seconds] - $start}] s"

# Simulate and read every line
# Every line of the testbench starts with xcheck:, so anything else (an assertion of a memory model, a runtime warning) fails the run.
set run_seconds 300
set start [clock seconds]
set log [open $work_dir/run.log w]
set pipe [open [list | timeout $run_seconds vvp -n $work_dir/xcheck.vvp 2>@1] r]
set verdict ""
set strays 0
while {[gets $pipe line] >= 0} {
  puts $log $line
  if {[regexp {^xcheck: (.*)$} $line -> text]} {
    puts $line
    set verdict $text
  } elseif {[regexp {\$finish called at} $line]} {
    continue
  } else {
    puts "xcheck: unexpected line: $line"
    incr strays
  }
}
close $log
if {[catch {close $pipe} message options]} {
  set status [lindex [dict get $options -errorcode] end]
  fail [expr {$status == 124 ? "simulation timed out after $run_seconds s" : "simulation ended with status $status"}]
}
puts "xcheck: simulated in [expr {[clock seconds] - $start}] s"

# Give the verdict
if {$strays} {
  fail "$strays unexpected lines from the simulation"
}
if {$verdict ne "PASS"} {
  fail "the testbench did not pass ($verdict)"
}
puts "xcheck: PASS on the $view view"

# Scan shift simulation

source flow/settings.tcl
source scripts/cell_models.tcl

set netlist [expr {$argc > 0 ? [lindex $argv 0] : "$build_dir/6_final.v"}]
set chain_report [expr {$argc > 1 ? [lindex $argv 1] : "$build_dir/reports/scan_chains.txt"}]
set tb_dir [expr {[info exists ::env(CHECK_TB)] ? $::env(CHECK_TB) : "tb"}]
set model_dir [expr {[info exists ::env(CHECK_MODELS)] ? $::env(CHECK_MODELS) : "models"}]
set work_dir [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/own_checks"}]/scan_[file rootname [file tail $netlist]]
set bench $tb_dir/margao_etm_scan_tb.sv
set chain_count 8

proc fail {text} {
  puts "scan: FAIL, $text"
  exit 1
}

# Find the tools and files
foreach tool {verilator yosys timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool not found"
  }
}
set models [lsort [glob -nocomplain $model_dir/*.sv]]
if {[llength $models] != 2} {
  fail "expected the two memory models in $model_dir/, found [llength $models]"
}
lappend models $tb_dir/ICGx2_ASAP7_75t_L.sv
foreach file [list $netlist $chain_report $bench {*}$models] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
file mkdir $work_dir

# Drop the escape of a Verilog name
proc plain {name} {
  return [string trim [string map {\\ {}} $name]]
}

# Read the netlist
# Each statement is a declaration, an assign or one instance with named pins.
puts "scan: reading $netlist"
set text [regsub -all {//[^\n]*|/\*.*?\*/} [read [open $netlist]] {}]
set alias {}
set aliased {}
set scan_flops {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^(module|endmodule|input|output|inout|wire)\M} $statement]} continue
  if {[regexp {^assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\S+)$} $statement -> left right]} {
    dict set alias [plain $left] [plain $right]
    dict lappend aliased [plain $right] [plain $left]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master inst body]} {
    if {$statement ne ""} {
      fail "unread netlist statement: [string range $statement 0 80]"
    }
    continue
  }
  set inst [plain $inst]
  dict set masters $inst $master
  foreach {all pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)} $body] {
    set net [plain $net]
    if {$net eq ""} continue
    dict set pins $inst $pin $net
    dict lappend loads $net [list $inst $pin]
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  }
}
puts "scan: [dict size $masters] instances, [llength $scan_flops] scan flops"

# Follow assigns to the net that carries the loads
proc resolve {net} {
  global alias
  for {set depth 0} {[dict exists $alias $net] && $depth < 8} {incr depth} {
    set net [dict get $alias $net]
  }
  return $net
}

# Find where a net leads through buffers, delay cells and inverters
# Returns each SI pin or scan output that the net reaches, with the inversion on the way.
proc next_links {net} {
  global loads masters pins aliased
  set found {}
  set pending [list [list $net 0]]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $visited $net] || [dict size $visited] > 256} continue
    dict set visited $net 1
    if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
      lappend found [list port $index $inverted]
    }
    if {[dict exists $aliased $net]} {
      foreach left [dict get $aliased $net] {
        lappend pending [list $left $inverted]
      }
    }
    if {![dict exists $loads $net]} continue
    foreach load [dict get $loads $net] {
      lassign $load inst pin
      set master [dict get $masters $inst]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend pending [list [dict get $pins $inst Y] $inverted]
      } elseif {[regexp {^INV} $master] && $pin eq "A"} {
        lappend pending [list [dict get $pins $inst Y] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

# Trace every chain from its scan input
# A flop holds the value at scan_in inverted as often as the links ahead of it invert, each QN counting once.
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [resolve "scan_in\[$chain\]"]
  set inverted 0
  set order {}
  set last "scan_in\[$chain\]"
  while 1 {
    set links [next_links $net]
    if {[llength $links] == 0} {
      fail "chain $chain breaks after $last"
    }
    if {[llength $links] > 1} {
      fail "chain $chain forks after $last into [join [lmap link $links {lindex $link 1}] {, }]"
    }
    lassign [lindex $links 0] kind target link_inverted
    set inverted [expr {$inverted ^ $link_inverted}]
    if {$kind eq "port"} {
      if {$target != $chain} {
        fail "chain $chain ends at scan_out\[$target\]"
      }
      break
    }
    if {[dict exists $on_chain $target]} {
      fail "chain $chain reaches $target a second time, which is on chain [dict get $on_chain $target]"
    }
    dict set on_chain $target $chain
    lappend order [list $target $inverted]
    set net [dict get $pins $target QN]
    set inverted [expr {!$inverted}]
    set last $target
  }
  dict set chains $chain [dict create order $order inverted $inverted]
  puts "scan: chain $chain, [llength $order] flops, scan_out [expr {$inverted ? "inverted" : "true"}], from [lindex $order 0 0] to [lindex $order end 0]"
}
set stray [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$stray} {
  fail "$stray scan flops are on no chain"
}

# Compare with the stitching report
puts "scan: comparing with $chain_report"
set reported {}
set chain -1
foreach line [split [read [open $chain_report]] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[regexp {^chain\s+(\d+)\s+(\w+)\s+(\d+)\s+([01])$} $line -> chain clock length inverted]} {
    dict set reported $chain [dict create length $length inverted $inverted order {}]
  } elseif {$chain >= 0 && [regexp {^\s+(\d+)\s+(\S+)\s+([01])$} $line -> position inst flop_inverted]} {
    dict with reported $chain {
      lappend order [list [plain $inst] $flop_inverted]
    }
  } else {
    fail "unread line in $chain_report: $line"
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $reported $chain]} {
    fail "$chain_report has no chain $chain"
  }
  set traced [dict get $chains $chain]
  set listed [dict get $reported $chain]
  if {[llength [dict get $listed order]] != [dict get $listed length]} {
    fail "$chain_report gives chain $chain [dict get $listed length] flops but lists [llength [dict get $listed order]]"
  }
  if {[dict get $listed order] ne [dict get $traced order] || [dict get $listed inverted] != [dict get $traced inverted]} {
    foreach a [dict get $traced order] b [dict get $listed order] {
      if {$a ne $b} break
    }
    fail "chain $chain differs from $chain_report: netlist has {$a}, report {$b}"
  }
}
puts "scan: netlist and report agree on all $chain_count chains"

# Model the cells
if {[catch {cell_models $netlist $work_dir $models} files]} {
  fail $files
}

# Build with Verilator
puts "scan: building with Verilator"
set compile_seconds 900
set start [clock seconds]
# Assertions are left out because shifting scrambles the memory controls, which the models' access checks would stop on. The C++ is compiled without optimization, which saves a third of the build and costs under a second of simulation.
set build [list timeout $compile_seconds verilator --binary --timing --no-assert -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module margao_etm_scan_tb -Mdir $work_dir/obj -j $threads \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $netlist {*}$files $bench]
if {[catch {exec {*}$build >& $work_dir/build.log} message options]} {
  set status [lindex [dict get $options -errorcode] end]
  puts [join [lrange [split [read [open $work_dir/build.log]] \n] end-20 end] \n]
  fail [expr {$status == 124 ? "build timed out after $compile_seconds s" : "build failed, see $work_dir/build.log"}]
}
puts "scan: built in [expr {[clock seconds] - $start}] s"

# Shift and read every line
# Every line of the testbench starts with scan:, so anything else fails the run.
set run_seconds 300
set plusargs {}
dict for {chain traced} $chains {
  lappend plusargs +length$chain=[llength [dict get $traced order]] +invert$chain=[dict get $traced inverted]
}
set start [clock seconds]
set log [open $work_dir/run.log w]
set pipe [open [list | timeout $run_seconds $work_dir/obj/Vmargao_etm_scan_tb +verilator+quiet {*}$plusargs 2>@1] r]
set verdict ""
set strays 0
while {[gets $pipe line] >= 0} {
  puts $log $line
  if {[regexp {^scan: (.*)$} $line -> text]} {
    puts $line
    set verdict $text
  } elseif {[regexp {^- \S+:\d+: Verilog \$finish} $line]} {
    continue
  } else {
    puts "scan: unexpected line: $line"
    incr strays
  }
}
close $log
if {[catch {close $pipe} message options]} {
  set status [lindex [dict get $options -errorcode] end]
  fail [expr {$status == 124 ? "simulation timed out after $run_seconds s" : "simulation ended with status $status"}]
}
puts "scan: simulated in [expr {[clock seconds] - $start}] s"

# Give the verdict
if {$strays} {
  fail "$strays unexpected lines from the simulation"
}
if {$verdict ne "PASS"} {
  fail "the testbench did not pass ($verdict)"
}
puts "scan: PASS on [file tail $netlist]"

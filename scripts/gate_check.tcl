# Clock gate check

package require json

set design_file [expr {[info exists env(CHECK_DESIGN)] ? $env(CHECK_DESIGN) : "design.json"}]
set tb_dir [expr {[info exists env(CHECK_TB)] ? $env(CHECK_TB) : "tb"}]
set model_dir [expr {[info exists env(CHECK_MODELS)] ? $env(CHECK_MODELS) : "models"}]
set work_dir [expr {[info exists env(CHECK_WORK)] ? "$env(CHECK_WORK)/gate_check" : "build/gate_check"}]

proc fail {text} {
  puts "gate-check: FAIL, $text"
  exit 1
}

# Find the tools
foreach tool {verilator make timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool not found"
  }
}

# Read the design description
if {![file isfile $design_file]} {
  fail "missing $design_file, run from the project's root"
}
set design [json::json2dict [read [open $design_file]]]
set entries [dict get $design bench plusargs]
if {[llength $entries] == 0} {
  fail "no plusargs entries in $design_file"
}
set period ""
foreach clock [dict get $design clocks] {
  if {[dict get $clock port] eq "clk"} {
    set period [dict get $clock period_ns]
  }
}
if {$period eq ""} {
  fail "no clk period in $design_file"
}
set data_dirs [dict get $design bench data]
if {[llength $data_dirs] != 1} {
  fail "$design_file gives [llength $data_dirs] vector folders, expected one"
}
set data_dir [lindex $data_dirs 0]
if {![file isdirectory $data_dir]} {
  fail "missing $data_dir"
}

# Collect the sources
# The RTL folder of the design description can be swapped for a changed copy, so every design file must sit in that one folder.
set design_dir [file dirname [lindex [dict get $design files] 0]]
set rtl_dir [expr {[info exists env(GATE_CHECK_RTL)] ? $env(GATE_CHECK_RTL) : $design_dir}]
set sources [list $model_dir/fakeram7_256x32.sv $model_dir/fakeregfile_128x64.sv $tb_dir/ICGx2_ASAP7_75t_L.sv]
foreach file [dict get $design files] {
  if {[file dirname $file] ne $design_dir} {
    fail "design file $file is outside $design_dir/"
  }
  lappend sources [file join $rtl_dir [file tail $file]]
}
lappend sources $tb_dir/etm_config_gate_check.sv $tb_dir/etm_sram_gate_check.sv {*}[dict get $design bench files]
foreach file $sources {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
file mkdir $work_dir/logs

# Build the bench with the monitors
# Verilator 5.032 builds the bench, but most runs then end at the watchdog, so the version is shown.
if {[catch {exec verilator --version} version]} {
  fail "verilator --version failed: $version"
}
puts "gate-check: building the bench with ETM_GATE_CHECK on $rtl_dir/ ([llength $sources] files, $version)"
set build_seconds 900
set start [clock seconds]
# the bench's include folders, as the design list gives them (the ECO copy's root among them)
set includes {}
if {[dict exists $design bench inc]} {
  foreach folder [dict get $design bench inc] {
    lappend includes -I$folder
  }
}
set build [list timeout $build_seconds verilator --binary --timing --timescale 1ns/1ps {*}$includes \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -j 4 --Mdir $work_dir/obj --top-module [dict get $design bench top] -o bench \
  +define+ETM_GATE_CHECK {*}$sources]
if {[catch {exec {*}$build >& $work_dir/build.log} message options]} {
  set status [lindex [dict get $options -errorcode] end]
  puts [join [lrange [split [read [open $work_dir/build.log]] \n] end-20 end] \n]
  fail [expr {$status == 124 ? "build timed out after $build_seconds s" : "build failed, see $work_dir/build.log"}]
}
if {![file executable $work_dir/obj/bench]} {
  fail "no bench binary in $work_dir/obj"
}
puts "gate-check: built in [expr {[clock seconds] - $start}] s"

# List the SRAM clock pins that must report
set sram_ports {
  u_table_bank0 clk
  u_table_bank1 clk
  u_delay_ram_i rclk
  u_delay_ram_i wclk
  u_delay_ram_q rclk
  u_delay_ram_q wclk
}

# Run every plusargs entry
# A BENCH FAIL ends the run with status 0, so the verdict is read from the log alone.
# The bench reads its vectors from tests/cases by default, so a design description with another vector folder names each
# file, unless its entry names it already (as the ECO copy's entries do).
set run_seconds 120
set failed 0
foreach entry $entries {
  regsub { \+vec=\S+} $entry "" label
  set name [string map {+ "" " " , / _} $label]
  set log $work_dir/logs/$name.log
  set arguments $entry
  if {$data_dir ne "tests/cases" && ![string match *+vec=* $entry]} {
    if {![regexp {\+case=(\S+)} $entry -> case] && ![regexp {\+test=(\S+)} $entry -> case]} {
      set case workload
    }
    lappend arguments +vec=$data_dir/$case.vec
  }
  set start [clock seconds]
  set status 0
  if {[catch {exec timeout $run_seconds $work_dir/obj/bench {*}$arguments +period_ns=$period >& $log} message options]} {
    set status [lindex [dict get $options -errorcode] end]
  }
  set seconds [expr {[clock seconds] - $start}]

  set verdict ""
  set counts ""
  set sram_counts [dict create]
  set sram_violations {}
  set sram_failures {}
  set strays {}
  set file [open $log]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[regexp {^BENCH (PASS|FAIL.*)$} $line -> text]} {
      if {![string match FAIL* $verdict]} {
        set verdict $text
      }
    } elseif {[regexp {^bench: applied set loaded on (\d+) applying COMMITs and held on (\d+) edges, pending set checked on (\d+) write edges and held on (\d+) edges, (\d+) reset edges, (\d+) gated clock edges$} $line -> commits applied writes pending resets pulses]} {
      set counts "$commits COMMITs, applied held $applied, writes $writes, pending held $pending, resets $resets, gated edges $pulses"
    } elseif {[regexp {^sram gate check: (\S+ \S+): FAIL, (.*)$} $line -> port text]} {
      lappend sram_violations "$port: $text"
    } elseif {[regexp {^sram gate check: (\S+ \S+): (\d+) clk edges, (\d+) accesses, (\d+) gated edges, (\d+) scan edges$} $line -> port clk_edges accesses gated scan]} {
      if {[dict exists $sram_counts $port]} {
        lappend sram_failures "$port: counted twice"
      }
      dict set sram_counts $port [list $accesses $gated]
    } elseif {$line eq "" || [regexp {^(bench: |FIGURE |- )} $line]} {
      continue
    } else {
      lappend strays $line
    }
  }

  # check the SRAM gate counts
  # Every pin must report once and see at least one access, so a monitor that is not bound fails the run.
  set sram_parts {}
  foreach {instance pin} $sram_ports {
    if {![dict exists $sram_counts "$instance $pin"]} {
      lappend sram_failures "$instance $pin: no counts, monitor not bound"
      continue
    }
    lassign [dict get $sram_counts "$instance $pin"] accesses gated
    if {$accesses == 0} {
      lappend sram_failures "$instance $pin: no access seen"
    }
    lappend sram_parts "$instance $pin $accesses/$gated"
  }
  if {[dict size $sram_counts] != [llength $sram_ports] / 2} {
    lappend sram_failures "counts from [dict size $sram_counts] pins, expected [expr {[llength $sram_ports] / 2}]"
  }

  if {$status == 124} {
    set result "timed out after $run_seconds s"
  } elseif {$status != 0} {
    set result "ended with status $status"
  } elseif {[llength $sram_violations]} {
    set result "SRAM gate [lindex $sram_violations 0]"
  } elseif {[llength $strays]} {
    set result "unexpected line: [lindex $strays 0]"
  } elseif {$verdict eq ""} {
    set result "no BENCH line"
  } elseif {$verdict ne "PASS"} {
    set result "BENCH $verdict"
  } elseif {$counts eq ""} {
    set result "no configuration gate counts, monitor not built in"
  } elseif {[llength $sram_failures]} {
    set result "SRAM gate counts, [lindex $sram_failures 0]"
  } else {
    puts "gate-check: $entry: PASS in $seconds s, $counts"
    puts "gate-check: $entry: SRAM accesses/gated edges, [join $sram_parts {, }]"
    continue
  }
  puts "gate-check: $entry: FAIL, $result (log $log)"
  incr failed
}

# Give the verdict
if {$failed} {
  fail "$failed of [llength $entries] runs failed"
}
puts "gate-check: PASS, [llength $entries] runs on $rtl_dir/"

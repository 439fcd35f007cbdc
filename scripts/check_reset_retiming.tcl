# Reset retiming check

source flow/settings.tcl
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build_dir/1_synth.v"}]
set top [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : $design_name}]
if {![file exists $netlist]} {
  puts "reset: $netlist is missing"
  exit 1
}
puts "reset: $netlist"

# Read the slow views and the netlist
foreach lib [concat [kit_libs SS] $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $top

# Find the flops with an asynchronous reset
set asynchronous {}
foreach inst [get_cells -hierarchical *] {
  if {[string match DFFASR* [get_property [get_lib_cells -of_objects $inst] name]]} {
    lappend asynchronous $inst
  }
}
if {[llength $asynchronous] == 0} {
  puts "reset: no flop with an asynchronous reset found"
  exit 1
}
puts "reset: [llength $asynchronous] flops with an asynchronous reset"

# List the flops that a pin reaches through logic
proc reached_flops {pin} {
  set flops {}
  set visited {}
  set frontier [list $pin]
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      foreach net [get_nets -quiet -of_objects $driver] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          set name [get_property $cell full_name]
          if {[dict exists $visited $name]} continue
          dict set visited $name 1
          if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|fake)} [get_property [get_lib_cells -of_objects $cell] name]]} {
            lappend flops $name
          } else {
            lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
          }
        }
      }
    }
    set frontier $next
  }
  return $flops
}

# Require two plain flops after every synchronizer
# A flop that takes an asynchronous edge must reach the synchronous logic
# only through two plain flops in series, so that both edges of its reset
# arrive on the clock.
set failures 0
set asynchronous_names [lmap inst $asynchronous {get_property $inst full_name}]
foreach inst $asynchronous {
  set name [get_property $inst full_name]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set plain {}
  foreach flop [reached_flops $output] {
    if {[lsearch -exact $asynchronous_names $flop] < 0} {
      lappend plain $flop
    }
  }
  if {[llength $plain] == 0} {
    puts "reset: $name feeds only its own chain"
    continue
  }
  if {[llength $plain] > 1} {
    puts "reset: FAILED $name reaches [llength $plain] plain flops directly: [lrange $plain 0 3]"
    incr failures
    continue
  }
  set first [lindex $plain 0]
  set second [reached_flops [get_pins -of_objects [get_cells $first] -filter "direction == output"]]
  if {[llength $second] != 1} {
    puts "reset: FAILED $name is retimed by $first, which reaches [llength $second] flops: [lrange $second 0 3]"
    incr failures
    continue
  }
  puts "reset: $name retimed by $first and [lindex $second 0]"
}

if {$failures} {
  puts "reset: $failures synchronizers reach synchronous logic without two retiming flops"
  exit 1
}
puts "reset: every synchronizer is retimed by two flops"
exit 0

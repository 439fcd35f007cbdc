# margao_etm hand-off constraint replay

source flow/settings.tcl
set_thread_count $threads
set source_dir $::env(HANDOFF_SRC)
set out_dir $::env(HANDOFF_BUILD)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set kit_corner [string toupper $corner]

# Read the routed block at one corner
read_db $source_dir/6_final.odb
suppress_message STA 1212
suppress_message STA 1140
foreach lib [concat [kit_libs $kit_corner] [driver_libs $kit_corner] $macro_libs] {
  read_liberty $lib
}
read_spef $source_dir/6_final.spef
puts "handoff: read $source_dir/6_final.odb and its SPEF at $kit_corner"

# Read the resolved constraints
read_sdc $out_dir/margao_etm_${mode}_${corner}.sdc

# Compare every port's worst slack with the one under the project's constraints
# The resolved delays must time each port exactly as the reference pins did, to the 0.01 ps that the file's digits allow.
# A set_max_delay -ignore_clock_latency drops a reference pin's arrival but not a resolved number, so a path that such a bound
# times may differ by exactly one reference arrival. This happens in shift mode, where the reset pins reach hclk's outputs.
source flow/handoff_slack.tcl
set arrivals {}
set arrival_file [open $out_dir/${mode}_${corner}.arrival.txt]
gets $arrival_file
while {[gets $arrival_file line] >= 0} {
  lappend arrivals {*}[lrange $line 2 3]
}
close $arrival_file
set slacks [port_slacks]
set expected [open $out_dir/${mode}_${corner}.slack.txt]
set compared 0
set shifted 0
set differences 0
while {[gets $expected line] >= 0} {
  set port [lindex $line 0]
  foreach side {max min} {reference kind} [lrange $line 1 end] {slack replayed_kind} [dict get $slacks $port] {
    incr compared
    if {$slack eq "none" || $reference eq "none"} {
      set equal [expr {$slack eq $reference}]
    } else {
      set equal [expr {abs($slack - $reference) <= 0.01}]
    }
    if {!$equal && $kind eq "bound" && $replayed_kind eq "bound"} {
      foreach arrival $arrivals {
        if {abs(abs($slack - $reference) - $arrival) <= 0.01} {
          puts "handoff: note $port $side slack $slack ps, $reference ps under the project's constraints, a bound that ignores the $arrival ps arrival"
          set equal 1
          incr shifted
          break
        }
      }
    }
    if {!$equal} {
      puts "handoff: ERROR $port $side slack $slack ps, $reference ps under the project's constraints"
      incr differences
    }
  }
}
close $expected
if {$compared == 0 || $differences} {
  error "handoff: $differences of $compared port slacks differ in $mode at $kit_corner"
}
puts "handoff: $compared port slacks in $mode at $kit_corner equal the project's constraints, $shifted of them by one reference arrival under a bound"

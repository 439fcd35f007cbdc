# margao_etm worst slack at each port

# List each port's worst setup and hold slack, or none where no path starts or ends there
proc port_slacks {} {
  set slacks {}
  foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
    dict set slacks $port [worst_slacks -from [get_ports $port]]
  }
  foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
    dict set slacks $port [worst_slacks -to [get_ports $port]]
  }
  return $slacks
}

# Give the least slack of each side, and whether a set_max_delay or set_min_delay bounds that path
proc worst_slacks {args} {
  set figures {}
  foreach side {max min} {
    # Paths into several clock groups come back one a group.
    set worst "none"
    set kind "none"
    foreach path [find_timing_paths {*}$args -path_delay $side] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst [format %.4f $slack]
        set kind [expr {[$path is_path_delay] ? "bound" : "check"}]
      }
    }
    lappend figures $worst $kind
  }
  return $figures
}

# Cell models for netlist simulation

# Write simulation models of the cells that a netlist uses
# The models come from the kit's Liberty through Yosys, so every flop updates in the nonblocking region and no flop behind a deeper clock branch sees its neighbour's new value. Liberty gives the clock gate no function, so its model comes from own_models. Cells without pins (taps, fillers) get empty modules.
proc cell_models {netlist work_dir own_models} {
  set libs [kit_libs SS]
  foreach lib $libs {
    if {![file isfile $lib]} {
      error "cell_models: missing $lib"
    }
  }

  # Translate the Liberty functions
  set liberty_models $work_dir/liberty_cells.v
  exec yosys -q -p "read_liberty -ignore_miss_func [join $libs]; write_verilog -noattr $liberty_models" >& $work_dir/liberty_cells.log

  # Collect what is modelled
  set modelled {}
  foreach file [list $liberty_models {*}$own_models] {
    foreach {all name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read [open $file]]] {
      dict set modelled $name $file
    }
  }

  # Model every master of the netlist
  set masters {}
  foreach {all master} [regexp -all -inline -line {^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(} [read [open $netlist]]] {
    dict incr masters $master
  }
  set empty [open $work_dir/empty_cells.v w]
  set missing {}
  dict for {master count} $masters {
    if {$master in {module input output inout wire assign}} continue
    if {[dict exists $modelled $master]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$} $master]} {
      puts $empty "module $master;\nendmodule"
    } else {
      lappend missing $master
    }
  }
  close $empty
  if {[llength $missing]} {
    error "cell_models: no model for [join $missing {, }]"
  }
  return [list $liberty_models $work_dir/empty_cells.v {*}$own_models]
}

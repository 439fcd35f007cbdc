# margao_etm synthesis

yosys -import
source flow/settings.tcl
set reports $build_dir/reports
file mkdir $reports

# Read cells and macros as black boxes
set liberty_args {}
foreach file [concat [kit_libs $synth_corner] $macro_libs] {
  read_liberty -lib $file
  lappend liberty_args -liberty $file
}

# Read the RTL
set rtl_files $::env(RTL_FILES)
set fd_taps $::env(FD_TAPS)
puts "synth: [llength $rtl_files] RTL files, FD_TAPS = $fd_taps"
read_slang --top $design_name --keep-hierarchy -G FD_TAPS=$fd_taps {*}$rtl_files
hierarchy -check -top $design_name

# Keep the clock gates as instantiated
setattr -set keep 1 t:ICG*

# Map the register arrays to flops word by word
# Left to the coarse pass, ports that write neighbouring words in the same cycle merge into wide ports, and the flops of four words then carry the first word's name.
yosys proc
yosys memory -nowiden

# Run coarse synthesis per unit
puts "synth: coarse"
synth -top $design_name -run :fine

# Map to generic gates
# Carries are built as Kogge-Stone trees and the kit's full-adder cells stay unused, since their chains are slow at this clock.
puts "synth: fine"
synth -top $design_name -run fine:check -noabc -extra-map +/choices/kogge-stone.v

# Name flops after their registers
# The modulator loop and the crossings are found by these names in the constraints and reports.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge
foreach register {error_state1_q error_state2_q error_state3_q error_state4_q} {
  set found [tee -q -s result.string select -count */c:$register\\\[*\\\]_reg]
  if {[scan $found %d] != 11} {
    error "synth: $register has [scan $found %d] flops, expected 11"
  }
}

# Map flip-flops
puts "synth: flip-flops"
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${synth_corner}_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the slow corner
# The script restructures for depth (&if -g) and maps each pass for the least delay, and only the sizing works to the clock period. Yosys's default script stops once the logic alone fits in 909 ps and leaves ripple carries, which miss the period once flop overheads and wires count.
puts "synth: abc, target $synth_delay_target ps"
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load_ff"
close $constraints
abc -D $synth_delay_target -script flow/abc_delay.script {*}$liberty_args {*}$dont_use_args -constr $build_dir/abc.constr
opt_clean -purge

# Report cells per unit
tee -q -o $reports/synth_stat.json stat -json {*}$liberty_args
set stat [read [open $reports/synth_stat.json]]
set stat [string range $stat [string first "\n\{" $stat] end]
set json [open $reports/synth_stat.json w]
puts $json [string trim $stat]
close $json
set modules {}
foreach {block module body} [regexp -all -inline {"\\\\([^"]+)": \{([^\}]*\{[^\}]*\}[^\}]*)\}} $stat] {
  dict set modules $module $body
}
set units {}
dict for {module body} $modules {
  set unit top
  regexp {\$margao_etm\.([^.]+)} $module -> unit
  regexp {"num_cells":\s+(\d+)} $body -> cells
  regexp {"area":\s+([\d.]+)} $body -> area
  set counts {flops 0 slvt 0 macros 0}
  foreach {match type count} [regexp -all -inline {"([^"]+)":\s+(\d+)} [lindex [split $body \{] end]] {
    set type [string trimleft $type \\]
    if {[dict exists $modules $type]} {
      regexp {"area":\s+([\d.]+)} [dict get $modules $type] -> child_area
      set area [expr {$area - $count * $child_area}]
    }
    if {[regexp {^(DFF|SDF)} $type]} {
      dict incr counts flops $count
    }
    if {[regexp {_SL$} $type]} {
      dict incr counts slvt $count
    }
    if {[regexp {^fake} $type]} {
      dict incr counts macros $count
      incr cells -$count
    }
  }
  foreach {key value} [list cells $cells area $area {*}$counts] {
    dict set units $unit $key [expr {([dict exists $units $unit $key] ? [dict get $units $unit $key] : 0) + $value}]
  }
}
set report [open $reports/synth_cells.txt w]
puts $report "Standard cells per unit after synthesis, FD_TAPS = $fd_taps (area includes macros)"
puts $report [format "%-22s %8s %8s %8s %8s %10s" unit cells flops slvt macros area_um2]
set totals {cells 0 flops 0 slvt 0 macros 0 area 0}
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  if {[dict get $row cells] == 0 && [dict get $row macros] == 0} continue
  puts $report [format "%-22s %8d %8d %8d %8d %10.1f" $unit \
    [dict get $row cells] [dict get $row flops] [dict get $row slvt] [dict get $row macros] [dict get $row area]]
  foreach key {cells flops slvt macros area} {
    dict set totals $key [expr {[dict get $totals $key] + [dict get $row $key]}]
  }
}
puts $report [format "%-22s %8d %8d %8d %8d %10.1f" total \
  [dict get $totals cells] [dict get $totals flops] [dict get $totals slvt] [dict get $totals macros] [dict get $totals area]]
puts $report [format "SLVT share %.1f%%" [expr {100.0 * [dict get $totals slvt] / max(1, [dict get $totals cells])}]]
close $report
puts [read [open $reports/synth_cells.txt]]

# Name the mapped cells within each unit
# ABC leaves private names, which flattening would turn into bare numbers. Public names given inside each module keep every cell under its unit's instance name.
foreach module [dict keys $modules] {
  yosys cd $module
  set index 0
  foreach cell [tee -q -s result.string select -list c:\$*] {
    yosys rename [string range $cell [string first / $cell]+1 end] _[incr index]_
  }
  yosys cd
}

# Flatten and tie constants
puts "synth: flatten"
flatten
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
splitnets
opt_clean -purge

# Check and write the netlist
tee -o $reports/synth_check.txt check -mapped -assert
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "synth: wrote $build_dir/1_synth.v"

# margao_etm ECO: read the spliced DEF of the routed patch into a database
#
# env ECO_SPLICED=SPLICED.def ECO_ROUTED=OUT.odb ECO_WIRED="LEAST MOST" ECO_CHECK_BOX="XL YL XH YH" \
#   ECO_CHECK_REPORT=REPORT openroad -no_init -exit eco/eco_read_routed.tcl
#
# The DEF carries the placement, the kept wires and the rerouted nets. The supply connections are those of the
# power grid script. The number of nets with wires must lie between the route stage's count of kept wires and
# touched nets of two pins or more, and that of kept wires and all touched nets. The router's checker then writes its
# markers inside the box (database units) to the report.

source flow/settings.tcl
set spliced $::env(ECO_SPLICED)
set out $::env(ECO_ROUTED)
lassign $::env(ECO_WIRED) least most
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $spliced
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr count
  }
}
if {$count < $least || $count > $most} {
  puts "eco: FAIL, the spliced block has $count nets with wires, the route stage expected $least to $most"
  exit 1
}
write_db $out
puts "eco: read $spliced, $count nets with wires, wrote $out"
set_thread_count $threads
set start [clock seconds]
drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_REPORT) -marker_name eco
puts "eco: checked the box $::env(ECO_CHECK_BOX) in [expr {[clock seconds] - $start}] s,\
  [[$block findMarkerCategory eco] getMarkerCount] markers"

# Revision 3's final database and views. Fill is revision 2's, since no
# cell moved; antennas are checked on the new wires.

source flow/common.tcl
source flow/routing.tcl
source flow/top_common.tcl
load_top_stage eco

if {[router_markers $report_dir/revision3_route_drc.rpt revision3] > 0} {
  error "revision3: the router left markers, see $report_dir/revision3_route_drc.rpt"
}
# The router's check on the spliced database (flow/revision3_check.tcl)
set channel [open $report_dir/revision3_check.txt]
set check [gets $channel]
close $channel
if {![regexp {, 0 markers on changed nets$} $check]} {
  error "revision3: the check of the spliced database did not pass: $check"
}
puts $check
if {[check_antennas -report_file $report_dir/antennas.txt]} {
  error "revision3: the new wires break an antenna rule, see $report_dir/antennas.txt"
}
check_placement

write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

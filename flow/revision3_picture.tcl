# Picture of revision 3's top: the spare cells that the change uses and its
# new nets highlighted over the routed top, signal wires and supplies
# hidden, with each patch labelled. A second picture zooms on the output
# stages, and a third on node 0, where a kept net (revision 2's wire and the
# stub that joins a spare to it) is highlighted as well.

source flow/top_common.tcl
load_top_stage final

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Used spares and new nets, from the patch report
set channel [open $report_dir/revision3_patch.txt]
set text [read $channel]
close $channel
set used [dict create]
foreach {match patch spare} [regexp -all -inline -line {^(north|south|ring)\s+\S+\s+(spare_\S+)} $text] {
  dict lappend used $patch $spare
}
if {[dict size $used] == 0} {
  error "revision3 picture: no used spare in $report_dir/revision3_patch.txt"
}

set groups [dict create north 0 south 1 ring 2]
set boxes {}
dict for {patch spares} $used {
  foreach name $spares {
    gui::highlight_inst $name [dict get $groups $patch]
    set box [[[block] findInst $name] getBBox]
    lappend boxes [microns [$box xMin]] [microns [$box yMin]]
  }
}
foreach net [[block] getNets] {
  if {[string match revision3_* [$net getName]]} {
    gui::highlight_net [$net getName] 3
  }
}
# Kept nets: "NET INSTANCE PIN ...", split on spaces for the names' escapes
set channel [open $build_dir/kept_nets.txt]
foreach line [split [read $channel] "\n"] {
  set fields [split [string trim $line] " "]
  if {[llength $fields] >= 3} {
    gui::highlight_net [lindex $fields 0] 4
  }
}
close $channel
dict for {patch spares} $used {
  set box [[[block] findInst [lindex $spares 0]] getBBox]
  gui::add_label [microns [$box xMin]] [expr {[microns [$box yMax]] + 4.0}] "$patch ([llength $spares])" \
    "bottom center" white 8 label_$patch
}

set die [[block] getDieArea]
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -resolution 0.4 \
  [file normalize $build_dir/lmu_top_r3.png]
save_image -area {235 110 315 160} -resolution 0.05 [file normalize $build_dir/lmu_top_r3_output_stages.png]
save_image -area {67 146 91 156.4} -resolution 0.02 [file normalize $build_dir/lmu_top_r3_node0.png]
foreach picture {lmu_top_r3.png lmu_top_r3_output_stages.png lmu_top_r3_node0.png} {
  if {![file exists $build_dir/$picture]} {
    error "revision3 picture: $picture was not written"
  }
}

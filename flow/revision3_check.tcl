# Revision 3: the router's own rule check on the spliced database, around
# the changed nets. The scratch session holds every other net as special
# wires, against which the router does not apply the corner spacing rule
# (two such markers were found in the spliced database of an earlier
# build). Here every net is an ordinary routed net again, so the check sees
# the new wires against their neighbours with all of the technology's rules.
#
# Each marker that names a changed net is written to the keep-out list
# (CHECK_KEEPOUTS), which the next routing pass reads as obstructions, and to
# the pass's report (CHECK_REPORT). Exits 0 when there is no such marker,
# 2 when there are markers, and 1 when the check cannot be read.

source flow/common.tcl

read_db $build_dir/eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

set routed_nets $build_dir/changed_nets.txt
if {[info exists ::env(ROUTE_NETS)]} {
  set routed_nets $::env(ROUTE_NETS)
}
set channel [open $routed_nets]
set changed [lsort -unique [lsearch -all -inline -not [split [read $channel] "\n"] {}]]
close $channel

# A kept net keeps revision 2's wire and pins: only its stub and new pins
# are boxed. Lines "NET INSTANCE PIN ...", split on spaces, since the names
# keep the netlist's escapes.
set kept_pins [dict create]
set channel [open $build_dir/kept_nets.txt]
foreach line [split [read $channel] "\n"] {
  set fields [split [string trim $line] " "]
  if {[llength $fields] >= 3} {
    set pins {}
    foreach {inst pin} [lrange $fields 1 end] {
      lappend pins "$inst/$pin"
    }
    dict set kept_pins [lindex $fields 0] $pins
  }
}
close $channel

# Boxes around the changed nets' wires and pins, 2 um wider on each side so
# that the check's tile edges fall clear of them, merged where they overlap
set channel [open $report_dir/revision3_wire_boxes.txt]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 5} {
    set wire_box([lindex $line 0]) [lrange $line 1 4]
  }
}
close $channel
set margin [expr {2 * $units}]
set boxes {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "revision3_check: no net $name in eco.odb"
  }
  set rects {}
  if {[info exists wire_box($name)]} {
    lappend rects $wire_box($name)
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $kept_pins $name] &&
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni [dict get $kept_pins $name]} {
      continue
    }
    set box [$iterm getBBox]
    lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
}
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    set joined 0
    for {set i 0} {$i < [llength $result]} {incr i} {
      set other [lindex $result $i]
      if {[overlap $box $other]} {
        lassign $box ax1 ay1 ax2 ay2
        lassign $other bx1 by1 bx2 by2
        lset result $i [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend result $box
    }
  }
  set boxes $result
}
puts "revision3_check: [llength $changed] changed nets in [llength $boxes] boxes"

# The boxes in microns, the windows of the change's own DRC (make drc-windows-r3)
set channel [open $report_dir/revision3_windows.txt w]
foreach box $boxes {
  puts $channel [join [lmap value $box {format %.3f [expr {double($value) / $units}]}] " "]
}
close $channel

# A net that reaches a slice's pin or a port has pins above M4, which the
# change's routing layers cannot reach, so it stays held
proc routable {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

# The router's check, one box at a time, in database units
set report_lines {}
set keepouts {}
set freed {}
set total 0
set index 0
foreach box $boxes {
  incr index
  set microns [lmap value $box {expr {double($value) / $units}}]
  set file $build_dir/reports/revision3_check_box$index.rpt
  file delete $file
  drt::check_drc -box $box -output_file $file -marker_name revision3_check_$index
  if {![file readable $file]} {
    error "revision3_check: the router's check wrote no report for box $index ($microns)"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  # Entries: "violation type:", "srcs:", optional other lines, "bbox = ( x1, y1 ) - ( x2, y2 ) on Layer L"
  set entries [regexp -all -inline -line {^\s*violation type:.*$} $text]
  set bboxes [regexp -all -inline -line {^\s*bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)\s*$} $text]
  set sources [regexp -all -inline -line {^\s*srcs:(.*)$} $text]
  if {[llength $bboxes] != 6 * [llength $entries] || [llength $sources] != 2 * [llength $entries]} {
    error "revision3_check: $file has [llength $entries] markers, but [expr {[llength $bboxes] / 6}] boxes and [expr {[llength $sources] / 2}] source lines"
  }
  set count 0
  for {set i 0} {$i < [llength $entries]} {incr i} {
    set type [string trim [lindex [split [lindex $entries $i] :] 1]]
    set srcs [string trim [lindex $sources [expr {2 * $i + 1}]]]
    lassign [lrange $bboxes [expr {6 * $i + 1}] [expr {6 * $i + 5}]] x1 y1 x2 y2 layer
    # Split on spaces, not as a Tcl list, which would drop the escapes of
    # bus bits that the database names keep
    set names [lmap source [regexp -all -inline {\S+} $srcs] {regsub {^net:} $source {}}]
    set ours [lmap name $names {expr {$name in $changed ? $name : [continue]}}]
    if {$ours eq {}} {
      lappend report_lines "box $index: not a changed net's: $type on $layer at ($x1, $y1) - ($x2, $y2), $srcs"
      continue
    }
    incr count
    lappend report_lines "box $index: $type on $layer at ($x1, $y1) - ($x2, $y2), $srcs"
    # A held net beside the marker is routed too in the next pass, where the
    # router sees both nets' rules; supplies, clock tree nets and nets to a
    # slice or a port stay held, and the marker then becomes a keep-out
    set held [lmap name $names {expr {$name ni $changed && $name ni {VDD VSS} && ![string match clknet_* $name] &&
                                      [routable $block $name] ? $name : [continue]}}]
    if {[llength $held]} {
      lappend freed {*}$held
      continue
    }
    lappend keepouts [list $layer [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
      [expr {round($x2 * $units)}] [expr {round($y2 * $units)}] $ours]
  }
  puts "revision3_check: box $index ($microns um): [llength $entries] markers, $count on changed nets"
  incr total $count
}

set channel [open $::env(CHECK_REPORT) w]
puts $channel "revision3_check: [llength $changed] changed nets, [llength $boxes] boxes, $total markers on changed nets"
foreach line $report_lines {
  puts $channel $line
}
close $channel
foreach line $report_lines {
  puts "revision3_check: $line"
}

set channel [open $::env(CHECK_KEEPOUTS) a]
foreach keepout $keepouts {
  puts $channel $keepout
}
close $channel
if {[info exists ::env(ROUTE_NETS)]} {
  set channel [open $::env(ROUTE_NETS) a]
  foreach name [lsort -unique $freed] {
    puts $channel $name
    puts "revision3_check: $name is routed in the next pass"
  }
  close $channel
}

puts "revision3_check: markers on changed nets $total"
exit [expr {$total > 0 ? 2 : 0}]

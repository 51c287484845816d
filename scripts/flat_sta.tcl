# Flat timing and clock tree of the unit, both levels linked (sta)

source flow/platform.tcl
source scripts/handoff_common.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_netlist [setting FLAT_TOP_NETLIST build/lmu_top/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST build/lmu_slice/final.v]
set top_spef [setting FLAT_TOP_SPEF build/lmu_top/final.spef]
set slice_spef [setting FLAT_SLICE_SPEF build/lmu_slice/final.spef]
set top_reports [setting FLAT_TOP_REPORTS build/lmu_top/reports]
set slice_reports [setting FLAT_SLICE_REPORTS build/lmu_slice/reports]
set threads [setting FLAT_THREADS 4]
set levels [setting FLAT_LEVELS 0]

# Functional constraints: the committed ones, or revision 2's generated copies
set func_sdc [dict create \
  lmu_top [setting FLAT_TOP_FUNC_SDC constraints/lmu_top.func.sdc] \
  lmu_slice [setting FLAT_SLICE_FUNC_SDC constraints/lmu_slice.func.sdc]]
proc sdc_file {design mode} {
  if {$mode eq "func"} {
    return [dict get $::func_sdc $design]
  }
  return constraints/$design.$mode.sdc
}

# Limits in ps: the specification's, or impossible ones for the self-test
set self_test [setting FLAT_SELF_TEST 0]
if {$self_test} {
  set limits [dict create setup 500 hold 500 insertion 100 skew 1]
} else {
  set limits [dict create setup 0 hold 0 insertion 595 skew 100]
}

# Plan budgets in ps, reported beside the limits
set plan [dict create slice_skew 40 pin_skew 20 top_offset 30 slice_insertion 250]

set slice_count 8

# Sessions: design, mode, corner and what is measured
set sessions {
  {lmu_top func SS {timing clocks}}
  {lmu_top func FF {timing clocks}}
  {lmu_top shift SS {timing}}
  {lmu_top shift FF {timing}}
  {lmu_top func TT {clocks}}
  {lmu_slice func SS {clocks}}
  {lmu_slice func TT {clocks}}
  {lmu_slice func FF {clocks}}
}

proc report_file {design mode corner} {
  global top_reports slice_reports self_test
  set suffix [expr {$self_test ? "_self_test" : ""}]
  if {$design eq "lmu_top"} {
    return $top_reports/flat_sta_${mode}_$corner$suffix.txt
  }
  return $slice_reports/slice_clock_$corner$suffix.txt
}

set started [clock seconds]

# Session lines go to the terminal and to the session's report
set checks 0
set failures 0
set output ""

proc line {text} {
  global output
  puts $text
  if {$output ne ""} {
    puts $output $text
  }
}

proc result {name passed detail} {
  global checks failures
  incr checks
  if {!$passed} {
    incr failures
  }
  line [format "%s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
  global checks failures output
  line "flat_sta: $failures of $checks checks failed"
  if {$output ne ""} {
    close $output
  }
  exit [expr {$failures ? 1 : 0}]
}

# A step that cannot run fails the session with its reason
proc step {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
    finish
  }
  puts "flat_sta: $name done at [expr {[clock seconds] - $::started}] s"
}

proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    return -options $options $message
  }
  return $text
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Driver: one sta session a design, mode and corner, then the summary.
# Sessions run side by side, sharing the threads.
proc start_sessions {} {
  global queue running jobs threads started_at
  while {$running < $jobs && [llength $queue]} {
    set session [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign $session design mode corner
    set file [report_file $design $mode $corner]
    file delete $file
    set ::env(FLAT_SESSION) [lrange $session 0 2]
    set channel [open |[list [info nameofexecutable] -no_init -no_splash -exit -threads [expr {max(1, $threads / $jobs)}] \
      [info script] 2>@1] r]
    set log [open [file rootname $file].log w]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list end_session $channel $log [lrange $session 0 2]]
    dict set started_at [lrange $session 0 2] [clock seconds]
    incr running
  }
}

proc end_session {channel log session} {
  global running statuses started_at
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set status [catch {close $channel}]
  close $log
  set seconds [expr {[clock seconds] - [dict get $started_at $session]}]
  dict set statuses $session [list $status $seconds]
  puts "flat_sta: $session ended after $seconds s with exit status $status"
  incr running -1
  start_sessions
  if {!$running} {
    set ::finished 1
  }
}

if {![info exists ::env(FLAT_SESSION)]} {
  file mkdir $top_reports $slice_reports
  set jobs [setting FLAT_JOBS 2]
  set queue [expr {$self_test ? [lrange $sessions 0 0] : $sessions}]
  set only [setting FLAT_SESSIONS ""]
  if {$only ne ""} {
    set queue [lmap session $queue {
      if {[lrange $session 0 2] ni $only} continue
      set session
    }]
  }
  set chosen $queue
  set running 0
  set statuses [dict create]
  set started_at [dict create]
  set summary_file $top_reports/flat_sta[expr {$self_test ? "_self_test" : ""}].txt
  set summary [open $summary_file w]
  set total 0
  set failed 0

  start_sessions
  vwait finished

  foreach session $chosen {
    lassign $session design mode corner
    set file [report_file $design $mode $corner]
    lassign [dict get $statuses [lrange $session 0 2]] status seconds
    puts $summary "$design $mode $corner ($seconds s, [file tail $file])"
    set counted 0
    if {[file exists $file]} {
      set channel [open $file]
      foreach text [split [read $channel] "\n"] {
        if {[regexp {^(PASS|FAIL|INFO) } $text]} {
          puts $summary "  $text"
        } elseif {[regexp {^flat_sta: (\d+) of (\d+) checks failed$} $text -> session_failed session_total]} {
          set counted 1
        }
      }
      close $channel
    }
    if {!$counted} {
      puts $summary [format "  FAIL %-16s %s" session "no result line in $file (exit status $status)"]
      set session_failed 1
      set session_total 1
    } elseif {$status && !$session_failed} {
      puts $summary [format "  FAIL %-16s %s" session "exit status $status with no failed check"]
      set session_failed 1
    }
    incr total $session_total
    incr failed $session_failed
  }
  puts $summary "flat_sta: $failed of $total checks failed"
  close $summary
  puts [string trimright [exec cat $summary_file]]
  exit [expr {$failed ? 1 : 0}]
}

# One session
lassign $::env(FLAT_SESSION) design mode corner
set measures ""
foreach session $sessions {
  if {[lrange $session 0 2] eq [list $design $mode $corner]} {
    set measures [lindex $session 3]
  }
}
if {$measures eq ""} {
  result session 0 "no session $design $mode $corner"
  finish
}
file mkdir [file dirname [report_file $design $mode $corner]]
set output [open [report_file $design $mode $corner] w]
line "flat_sta: $design, mode $mode, corner $corner[expr {$self_test ? ", self-test with impossible limits" : ""}]"

set inputs [list $slice_netlist $slice_spef [sdc_file $design $mode]]
if {$design eq "lmu_top"} {
  lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    result inputs 0 "missing $file"
    finish
  }
}
line "INFO inputs           [join $inputs ", "]"

suppress_msg 1212
# The clock gates' copy without the condition that stops every rising edge
# in shift (scripts/handoff_common.tcl)
step liberty {
  foreach file [timer_liberty $corner build/timer_liberty] {
    read_liberty $file
  }
}

# The slice's module links under every copy. Only physical cells (taps,
# fill, decap) may stay black boxes.
step link {
  set text [capture {
    read_verilog $slice_netlist
    if {$design eq "lmu_top"} {
      read_verilog $top_netlist
    }
    link_design $design
  }]
  set boxes [regexp -all -inline -line {module (\S+) not found} $text]
  set missing {}
  foreach {match name} $boxes {
    if {![regexp {^(TAPCELL|FILLER|DECAP|FILLCELL)} $name]} {
      lappend missing $name
    }
  }
  set missing [lsort -unique $missing]
  if {[llength $missing]} {
    error "no module or Liberty cell for [join $missing ", "]"
  }
  if {$design eq "lmu_top"} {
    set slices [lsort -dictionary [lmap cell [get_cells u_slice_*] {get_full_name $cell}]]
    set wanted {}
    for {set index 0} {$index < $slice_count} {incr index} {
      lappend wanted u_slice_$index
    }
    if {$slices ne $wanted} {
      error "slice instances are [join $slices ", "], not u_slice_0 to u_slice_[expr {$slice_count - 1}]"
    }
    foreach slice $slices {
      if {![get_property [get_cells $slice] is_hierarchical]} {
        error "$slice is a leaf cell, not the slice's netlist"
      }
    }
  }
  line "INFO link             $design, [llength [get_cells -hierarchical *]] instances"
}

# Top parasitics, then the slice's for every copy. The reader joins each
# net that crosses into a slice at the slice's pin.
proc read_parasitics {} {
  global design top_spef slice_spef slice_count
  if {$design eq "lmu_top"} {
    read_spef $top_spef
    for {set index 0} {$index < $slice_count} {incr index} {
      read_spef -path u_slice_$index $slice_spef
    }
  } else {
    read_spef $slice_spef
  }
}

step parasitics {
  read_parasitics
}

# The SDC's port budgets count from the propagated clock arrivals
set ::clock_tree_built 1
step constraints {
  set text [capture {
    read_sdc [sdc_file $design $mode]
  }]
  if {[regexp -line {^Warning.*$} $text warning]} {
    error $warning
  }
}
set_propagated_clock [all_clocks]

# The top's shift SDC names only the top's own functional crossings. In
# shift, both clocks are the one shift clock, and each slice's SDC keeps
# exceptions on its own crossings by name (constraints/lmu_slice.shift.sdc,
# "Crossings between clk and ring_clk"): their endpoints take D, which
# scan_en leaves unused, and each is bounded by one shift period. Flat
# timing of the unit carries the same exceptions under every slice; without
# them, run top-6 read -116.5 ps of hold at SS on these 56 endpoints.
if {$design eq "lmu_top" && $mode eq "shift"} {
  set shift_period [get_property [get_clocks clk] period]
  for {set index 0} {$index < $slice_count} {incr index} {
    set slice u_slice_$index
    set ring_side [get_pins [list $slice/u_sat_status.u_flag_sync.first_stage*_reg/D \
      $slice/u_sat_status.u_acknowledge_sync.first_stage_reg/D]]
    set clk_side [get_pins [list $slice/u_sat_status.u_request_sync.first_stage_reg/D \
      $slice/u_sat_status.sticky*_reg/D]]
    if {[llength $ring_side] < 2 || [llength $clk_side] < 2} {
      error "$slice: the crossings of the slice's shift SDC were not found"
    }
    set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to $ring_side
    set_false_path -hold -from [get_clocks clk] -to $ring_side
    set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to $clk_side
    set_false_path -hold -from [get_clocks ring_clk] -to $clk_side
  }
  line "INFO exceptions       the slice's shift crossings under each of the $slice_count slices"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The top's constraints do not reach the SRAMs inside the slices. Their
# Liberty is typical only, so they get the wider derate as in the slice.
if {$design eq "lmu_top"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_master]
}

# A load that the SDC set after the first arrival reaches the reduced
# networks only when they are read again
step parasitics {
  read_parasitics
  set text [capture {report_parasitic_annotation}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> open]} {
    error "unread annotation report: [string trim $text]"
  }
  # A driver without a load (an unused port) has no net to annotate
  set loaded {}
  if {$open} {
    set text [capture {report_parasitic_annotation -report_unannotated}]
    foreach {match name} [regexp -all -inline -line {^ (\S+)$} $text] {
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        lappend loaded $name
        continue
      }
      if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
      }
    }
  }
  if {[llength $loaded]} {
    error "[llength $loaded] loaded nets without parasitics: [lrange $loaded 0 9]"
  }
  line "INFO parasitics       $open unannotated drivers, none with a load"
}

# Setup and hold: worst and total slack, violating endpoints and the worst
# paths. Path ends last only until the next search, so each is written out
# at once.
proc worst_paths {side count} {
  set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set ranked {}
  foreach end $ends {
    lappend ranked [list [get_property $end slack] $end]
  }
  set worst [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
  set table {}
  foreach end $worst {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    lappend table [format "%9.1f  %-10s %-10s  %-60s %s" [get_property $end slack] \
      [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  set options {-format full_clock_expanded -fields {capacitance slew fanout} -digits 1}
  sta::parse_report_path_options worst_paths options full 0
  set text [string trimright [capture {sta::report_path_ends $worst}]]
  return [list $table [regsub -all {\n(Startpoint:)} $text "\n\n\\1"]]
}

if {"timing" in $measures} {
  set worst_tables [dict create]
  foreach {check side} {setup max hold min} {
    step $check {
      set worst [ps [sta::worst_slack_cmd $side]]
      set total [ps [sta::total_negative_slack_cmd $side]]
      set violators [sta::endpoint_violation_count $side]
      set bound [dict get $limits $check]
      result $check [expr {$worst >= $bound}] \
        [format "WNS %.1f ps, TNS %.1f ps, %d violating endpoints (worst slack at least %g)" $worst $total $violators $bound]
      dict set worst_tables $check [worst_paths $side 10]
    }
  }
  foreach check {setup hold} {
    line ""
    line "Worst $check paths"
    line [format "%9s  %-10s %-10s  %-60s %s" slack launch capture startpoint endpoint]
    foreach text [lindex [dict get $worst_tables $check] 0] {
      line $text
    }
  }
  foreach check {setup hold} {
    line ""
    line [lindex [dict get $worst_tables $check] 1]
  }
  line ""
}

# Chain passages between clk and ring_clk in shift: the worst path into
# each lockup latch and the worst path through it, for setup and hold
proc passage_slack {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $ends 0] slack]]
}

if {"timing" in $measures && $mode eq "shift"} {
  step lockups {
    set latches [get_cells -hierarchical -quiet *scan_lockup_*]
    if {![llength $latches]} {
      error "no scan lockup latch"
    }
    foreach latch [lsort -dictionary [lmap cell $latches {get_full_name $cell}]] {
      set data [get_pins $latch/D]
      set latch_output [get_pins $latch/Q]
      line [format "INFO lockup           %-32s into: setup %s, hold %s; through: setup %s, hold %s ps" $latch \
        [passage_slack max -to $data] [passage_slack min -to $data] \
        [passage_slack max -through $latch_output] [passage_slack min -through $latch_output]]
    }
  }
}

# Clock tree: arrival of the rising clk edge at every flip-flop and SRAM
# clock pin, midway between the early and late arrival, as the sign-off
# command counts latency. Clock gates and lockup latches are no sinks.
proc sink_arrivals {} {
  global sram_master
  set arrivals [dict create]
  set ::sram_sinks 0
  set clock [get_clocks clk]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(SDF|DF)} $master] && $master ne $sram_master} {
      continue
    }
    if {$clock ni [get_property $pin clocks]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      error "no clk arrival at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    if {$master eq $sram_master} {
      incr ::sram_sinks
    }
  }
  if {![dict size $arrivals]} {
    error "no clock pin on clk"
  }
  return $arrivals
}

# Earliest and latest of a set of arrivals, with their pins
proc spread {arrivals} {
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  return [list [lindex $sorted 1] [lindex $sorted 0] [lindex $sorted end] [lindex $sorted end-1]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc range_text {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%.1f to %.1f ps, skew %.1f ps" $low $high [expr {$high - $low}]]
}

# Mean arrival of the edge that reaches the sinks as a rising one
proc mid_arrival {pin edge} {
  return [expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2.0}]
}

# Insertion and skew by level: the slice tree from each slice clk pin (taken
# at the first cell it drives), the top trunk from the clk port to the slice
# clk pins and to the cells that drive the top's own sinks, and the top's
# leaf stage from those cells to its sinks
proc clock_levels {arrivals pin_arrivals own} {
  global slice_count
  set relative_all {}
  for {set index 0} {$index < $slice_count} {incr index} {
    set pin [dict get $pin_arrivals u_slice_$index]
    set relative [lmap time [dict values [dict filter $arrivals key u_slice_$index/*]] {expr {$time - $pin}}]
    lappend relative_all {*}$relative
    line [format "INFO level-slice      u_slice_%d clk pin to its %d sinks %s" $index [llength $relative] [range_text $relative]]
  }
  line "INFO level-slice      every slice, clk pin to its sinks [range_text $relative_all]"
  line "INFO level-trunk      clk port to the $slice_count slice clk pins [range_text [dict values $pin_arrivals]]"

  set clock [get_clocks clk]
  set drivers [dict create]
  set masters [dict create]
  set leaf {}
  foreach sink [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $sink]
    if {![dict exists $own $name]} {
      continue
    }
    set time [dict get $own $name]
    set net [get_nets -of_objects $sink]
    set key [get_full_name $net]
    if {![dict exists $drivers $key]} {
      set driver ""
      foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        if {![get_property $pin is_hierarchical]} {
          set driver [get_cells -of_objects $pin]
        }
      }
      if {$driver eq ""} {
        error "no driver on the clock net $key"
      }
      set master [get_property $driver ref_name]
      set edge [expr {[string match INV* $master] ? "fall" : "rise"}]
      set input ""
      foreach pin [get_pins -of_objects $driver -filter "direction == input"] {
        if {$clock in [get_property $pin clocks]} {
          set input $pin
        }
      }
      if {$input eq ""} {
        error "no clk input on [get_full_name $driver]"
      }
      dict set drivers $key [mid_arrival $input $edge]
      dict incr masters [regsub {_ASAP7.*$} $master ""]
    }
    lappend leaf [expr {$time - [dict get $drivers $key]}]
  }
  set kinds [join [lmap {master count} [lsort -stride 2 -index 0 $masters] {format "%d %s" $count $master}] ", "]
  line "INFO level-trunk      clk port to the top's [dict size $drivers] leaf drivers ($kinds) [range_text [dict values $drivers]]"
  line "INFO level-top        leaf driver to the top's [dict size $own] own sinks [range_text $leaf]"
  line "INFO level-top        clk port to the top's own sinks [range_text [dict values $own]]"
}

if {"clocks" in $measures} {
  step clocks {
    set arrivals [sink_arrivals]
  }
  lassign [spread $arrivals] early early_pin late late_pin
  set skew [expr {$late - $early}]
  set insertion_limit [dict get $limits insertion]
  set skew_limit [dict get $limits skew]
  set sinks [dict size $arrivals]
  set srams $::sram_sinks
  # The SDC's driving cell on clk already delays the edge before the first
  # cell that the port drives
  set root {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet clk] -filter "direction == input"] {
    lappend root [expr {([get_property $load arrival_min_rise] + [get_property $load arrival_max_rise]) / 2.0}]
  }
  set root_text [expr {[llength $root] ? [format "%.1f ps of it at the first cell on the clk port" [tcl::mathfunc::min {*}$root]] : "no cell found on the clk port's net"}]
  set insertion_text [format "%.1f ps at %s (%s)" $late $late_pin $root_text]
  set skew_text [format "%.1f ps over %d sinks (%d SRAMs), earliest %.1f at %s" $skew $sinks $srams $early $early_pin]

  if {$design eq "lmu_slice"} {
    # The slice alone, from its own clk pin, against its share of the budgets
    line [format "INFO insertion        %s (plan %g for the slice tree)" $insertion_text [dict get $plan slice_insertion]]
    line [format "INFO skew             %s (plan %g within a slice)" $skew_text [dict get $plan slice_skew]]
  } else {
    append insertion_text ", limit $insertion_limit"
    append skew_text ", limit $skew_limit"
    # The limits bind at the slow corner, the other corners are reported
    if {$corner eq "SS"} {
      result insertion [expr {$late <= $insertion_limit}] $insertion_text
      result skew [expr {$skew <= $skew_limit}] $skew_text
    } else {
      line "INFO insertion        $insertion_text (binding at SS only)"
      line "INFO skew             $skew_text (binding at SS only)"
    }

    # Within each slice
    set worst_slice 0
    set slice_means {}
    set slice_values {}
    for {set index 0} {$index < $slice_count} {incr index} {
      set own [dict filter $arrivals key u_slice_$index/*]
      lassign [spread $own] slice_early - slice_late -
      set width [expr {$slice_late - $slice_early}]
      set worst_slice [expr {max($worst_slice, $width)}]
      lappend slice_values {*}[dict values $own]
      line [format "INFO slice-skew       u_slice_%d %.1f ps (%.1f to %.1f, %d sinks)" $index $width $slice_early $slice_late [dict size $own]]
    }
    line [format "INFO slice-skew       worst %.1f ps (plan %g)" $worst_slice [dict get $plan slice_skew]]

    # Between the slice clk pins: the arrival at the cells that each copy's
    # clk pin drives inside the slice, the earliest if several
    set pin_arrivals {}
    for {set index 0} {$index < $slice_count} {incr index} {
      set loads [get_pins -of_objects [get_nets u_slice_$index/clk] -filter "direction == input"]
      set times {}
      foreach load $loads {
        if {[get_property $load is_hierarchical]} {
          continue
        }
        lappend times [list [expr {([get_property $load arrival_min_rise] + [get_property $load arrival_max_rise]) / 2.0}] \
          [get_property $load slew_max] [get_full_name $load]]
      }
      if {![llength $times]} {
        result pin-skew 0 "could not run: no load on u_slice_$index/clk"
        finish
      }
      lassign [lindex [lsort -real -index 0 $times] 0] first slew load
      dict set pin_arrivals u_slice_$index $first
      line [format "INFO slice-pin        u_slice_%d %.1f ps at %s (slew %.1f ps, first of %d loads), %.1f ps from there to the slice's latest sink" \
        $index $first $load $slew [llength $times] [expr {[lindex [spread [dict filter $arrivals key u_slice_$index/*]] 2] - $first}]]
    }
    lassign [spread $pin_arrivals] pin_early pin_early_name pin_late pin_late_name
    line [format "INFO pin-skew         %.1f ps between the slice clk pins, %s %.1f to %s %.1f (plan %g)" \
      [expr {$pin_late - $pin_early}] $pin_early_name $pin_early $pin_late_name $pin_late [dict get $plan pin_skew]]

    # The top's own sinks against the mean of the slices' sinks
    set slice_mean [mean $slice_values]
    set own [dict filter $arrivals script {pin time} {expr {![string match u_slice_* $pin]}}]
    if {[dict size $own]} {
      set offset 0
      set offset_pin ""
      dict for {pin time} $own {
        if {abs($time - $slice_mean) >= $offset} {
          set offset [expr {abs($time - $slice_mean)}]
          set offset_pin $pin
        }
      }
      line [format "INFO top-sinks        %d sinks, mean %.1f ps against the slices' mean %.1f, worst %.1f ps off at %s (plan %g)" \
        [dict size $own] [mean [dict values $own]] $slice_mean $offset $offset_pin [dict get $plan top_offset]]
    } else {
      line "INFO top-sinks        no flip-flop of the top's own on clk"
    }

    if {$levels} {
      step levels {
        clock_levels $arrivals $pin_arrivals $own
      }
    }
  }
}

finish

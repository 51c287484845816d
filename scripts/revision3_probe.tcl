# Revision 3: the nets that the change taps, read on revision 2's routed top
# before any spare is chosen. Setup of both finalizers' output stage at
# revision 2's period, hold at FF on the result registers, slew and load of
# the tapped nets, and the spare cells by distance (openroad)

source flow/top_common.tcl

set stage $::env(PROBE_STAGE)
set func_sdc $::env(ECO_SDC_FUNC)
set spef $build_dir/$stage.spef
load_top_routed_stage $stage
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

set channel [open $report_dir/revision3_probe_$stage.txt w]
proc line {text} {
  global channel
  puts $channel $text
  puts $text
}

foreach inst [[block] getInsts] {
  set instance([string map {\\ ""} [$inst getName]]) $inst
}
proc inst_named {name} {
  global instance
  set inst [expr {[info exists instance($name)] ? $instance($name) : "NULL"}]
  if {$inst eq "NULL"} {
    error "probe: no instance $name"
  }
  return $inst
}

proc net_of {inst_name pin} {
  set net [[[inst_named $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "probe: $inst_name/$pin is open"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "probe: [$net getName] has no driver"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc worst_at {pin corner side} {
  set paths [find_timing_paths -to $pin -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return "untimed"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc net_figures {net_name} {
  set net [get_nets $net_name]
  set slew 0.0
  foreach pin [get_pins -of_objects $net] {
    foreach corner {SS FF} {
      set value [get_property $pin slew_max]
      if {$value > $slew} {
        set slew $value
      }
    }
  }
  return [format "slew %.1f ps, %d pins" $slew [llength [get_pins -of_objects $net]]]
}

line "revision3_probe: $stage at clk [format %.1f [get_property [get_clocks clk] period]] ps"

proc path_slack {from to corner side} {
  set paths [find_timing_paths -from $from -to $to -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return "untimed"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Finalizers' output stage
foreach side {north south} {
  set prefix ${side}_result
  for {set bit 0} {$bit < 8} {incr bit} {
    set pin "$prefix\\\[$bit\\\]_reg/D"
    line [format "%-20s setup SS %7s  hold FF %7s ps" "${prefix}\[$bit\]/D" \
      [worst_at [get_pins $pin] SS max] [worst_at [get_pins $pin] FF min]]
  }
  foreach register {normal_sign normal_zero} {
    set clock_pin [get_pins "u_${side}_finalizer.${register}_reg/CLK"]
    line [format "%-20s from %-12s setup SS %7s  hold FF %7s ps" "${prefix}\[7\]/D" $register \
      [path_slack $clock_pin [get_pins "$prefix\\\[7\\\]_reg/D"] SS max] \
      [path_slack $clock_pin [get_pins "$prefix\\\[7\\\]_reg/D"] FF min]]
  }

  # Nets at the output stage: the result register's D pins, and the zero
  # and sign registers' outputs
  set names {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names [[net_of "${prefix}\[$bit\]_reg" D] getName]
  }
  lappend names [[net_of "u_${side}_finalizer.normal_zero_reg" QN] getName] \
    [[net_of "u_${side}_finalizer.normal_sign_reg" QN] getName]
  foreach name $names {
    line [format "%-20s net %-28s %s" $side $name [net_figures $name]]
  }
}

# Ring node 0's output byte, bits 0 and 1
foreach bit {0 1} {
  set pin "ring_link\\\[[expr {64 + $bit}]\\\]_reg/D"
  line [format "%-20s setup SS %7s  hold FF %7s ps" "node0 byte\[$bit\]/D" \
    [worst_at [get_pins $pin] SS max] [worst_at [get_pins $pin] FF min]]
}

# Worst path into bit 0 of each finalizer, in full
set paths_file [open $report_dir/revision3_probe_${stage}_paths.txt w]
foreach side {north south} {
  puts $paths_file [capture [list report_checks -to [get_pins "${side}_result\\\[0\\\]_reg/D"] -path_delay max \
    -corner SS -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1]]
}
close $paths_file

# The whole design, and the electrical limits
foreach {corner check side} {SS setup max FF hold min SS hold min FF setup max} {
  line [format "%-20s %-8s WNS %7.1f ps, TNS %8.1f ps" design "$corner $check" \
    [sta::worst_slack -scene $corner -$side] [sta::total_negative_slack -scene $corner -$side]]
}
set electrical [capture {report_check_types -max_slew -max_capacitance -max_fanout -violators}]
set violators [regexp -all -line {VIOLATED} $electrical]
line [format "%-20s %d slew, capacitance or fanout violators" design $violators]

# Spare clusters by distance from the output stages and node 0
proc spare_clusters {} {
  set clusters [dict create]
  foreach inst [[block] getInsts] {
    if {[regexp {^spare_([a-z]+_\d+)_} [$inst getName] -> cluster]} {
      dict lappend clusters $cluster $inst
    }
  }
  return $clusters
}
set clusters [spare_clusters]
foreach {anchor name} [list north "north_result\[0\]_reg" south "south_result\[0\]_reg" \
                         node0 "ring_link\[64\]_reg"] {
  lassign [location [inst_named $name]] x y
  set rows {}
  dict for {cluster cells} $clusters {
    lassign [location [lindex $cells 0]] cx cy
    lappend rows [list [expr {abs($cx - $x) + abs($cy - $y)}] $cluster $cx $cy]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 3] {
    line [format "%-20s at (%.1f, %.1f): cluster %-12s at (%.1f, %.1f), %.1f um" $anchor $x $y \
      [lindex $row 1] [lindex $row 2] [lindex $row 3] [lindex $row 0]]
  }
}
close $channel

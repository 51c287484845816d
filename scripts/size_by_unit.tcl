# Placed cells of both levels by unit, on the final databases (openroad)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set slice_db [setting SIZE_SLICE_DB build/lmu_slice/final.odb]
set top_db [setting SIZE_TOP_DB build/lmu_top/final.odb]
set slice_report [setting SIZE_SLICE_REPORT build/lmu_slice/reports/size_by_unit.txt]
set top_report [setting SIZE_TOP_REPORT build/lmu_top/reports/size_by_unit.txt]

# Units of the RTL, by the names that synthesis keeps on registers, clock
# gates and latches. The first match wins. A register that drives a port of
# its module takes the name of the net outside, so those names are listed
# with the module that holds them.
set slice_units {
  lanes                   {^g_lane\[\d+\]\.}
  "input registers"       {^input_}
  "SRAM interface"        {^g_sram\[\d+\]\.|^write_address\[}
  drain                   {^drain_}
  "ring node and status"  {^u_ring_node\.|^ring_out|^register_address\[|^u_sat_status\.|^sat_flags\[}
  "reset synchronisers"   {^u_(ring_)?reset_sync\.}
}
set top_units {
  sequencer               {^u_sequencer\.|^act_ready_reg$|^wgt_ready_reg$|^lane_scale\[}
  "activation skew"       {^g_column\[\d+\]\.beat_\w+_in|^g_column\[\d+\]\.u_column_node\.(delay_|beat_)|^column_beat_}
  "weight path"           {^g_column\[\d+\]\.(u_column_node\.)?(write_|north_write|south_write)|^column_write_}
  "drain chains"          {^g_column\[\d+\]\.(north|south)_through|^g_column\[\d+\]\.u_column_node\.(north|south)_(data|valid)}
  finalizers              {^u_(north|south)_finalizer\.|^(north|south)_result\[|^result_valid_reg$}
  "result FIFO"           {^u_result_fifo\.|^res_data\[|^res_valid_reg$|^credit_return_reg$}
  "ring node 0"           {^u_config_node\.|^ring_link|^ring_out|^ring_in_ready_reg$|^cfg_word\[|^cfg_(req|busy)_reg$}
  "configuration, clk side" {^u_config_core\.|^cfg_(ack|seen|loaded|current)_reg$|^cfg_(length|scale)\[}
  "reset synchronisers"   {^u_(ring_)?reset_sync\.}
}

# Cells that the physical flow adds, by the names its commands give them
set flow_kinds {
  "clock buffers"         {^clkbuf_|^delaybuf_|^(clk|ring_clk)_(entry|trunk|centre|spine|branch|tap|register|gate)_buffer}
  "clock dummy loads"     {^clkload\d+$}
  "scan lockups, buffers" {^scan_lockup_|^scan_(input|output)_buffer_}
  "scan repeaters"        {^scan_repeater_\d+_\d+$}
  "spare cells"           {^spare_[a-z]+_\d+_}
  "port buffers"          {^(input|output)\d+$}
  "hold buffers"          {^hold\d+$}
  "repair buffers"        {^(wire|load_slew|rebuffer|place|split|clone)\d+$}
}

set sequential_masters {^(SDF|DFF|DLL|DHL|ICG)}
set scan_pins {SI SE}

set failures 0
set output ""

proc line {text} {
  global output
  puts $text
  if {$output ne ""} {
    puts $output $text
  }
}

proc fail {text} {
  global failures
  incr failures
  line "FAIL $text"
}

proc finish {} {
  global failures output
  line "size_by_unit: $failures failures"
  if {$output ne ""} {
    close $output
  }
  exit [expr {$failures ? 1 : 0}]
}

proc load_level {file design} {
  if {![file readable $file]} {
    fail "could not run: no database $file"
    finish
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $file} message]} {
    fail "could not run: $file: $message"
    finish
  }
  set block [[$database getChip] getBlock]
  if {[$block getName] ne $design} {
    fail "could not run: $file holds [$block getName], not $design"
    finish
  }
  return $block
}

# Counted cells with their output nets and input pins, registers by unit
proc read_netlist {block units} {
  global cell_kind cell_master unit_of loads_of inputs_of flow_kinds
  global not_counted anonymous
  array unset cell_kind
  array unset cell_master
  array unset unit_of
  array unset loads_of
  array unset inputs_of
  set not_counted [dict create taps 0 "fill and decap" 0 macros 0]
  set anonymous {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock]} {
      dict incr not_counted macros
      set cell_kind($name) boundary
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr not_counted taps
      continue
    }
    if {[$master isFiller]} {
      dict incr not_counted "fill and decap"
      continue
    }
    set cell_master($name) $master_name
    set cell_kind($name) logic
    foreach {kind pattern} $flow_kinds {
      if {[regexp $pattern $name]} {
        set cell_kind($name) $kind
        break
      }
    }
    if {$cell_kind($name) eq "logic"} {
      if {[string match TIE* $master_name]} {
        set cell_kind($name) "tie cells"
      } elseif {[regexp $::sequential_masters $master_name]} {
        set cell_kind($name) register
        foreach {unit pattern} $units {
          if {[regexp $pattern $name]} {
            set unit_of($name) $unit
            break
          }
        }
        if {![info exists unit_of($name)]} {
          if {![regexp {^_\d+_$} $name]} {
            fail "no unit for register $name ($master_name)"
          }
          lappend anonymous $name
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        lappend loads_of($name) $net
      } elseif {[$iterm isInputSignal]} {
        lappend inputs_of($name) [list $pin $net]
      }
    }
  }
}

# Nearest unit along the data path, forwards to the registers that a cell
# feeds or, where it feeds only slice, SRAM or port pins, backwards to the
# registers that feed it. The result is a dict of unit and depth.
proc merge_nearest {into from step} {
  dict for {unit depth} $from {
    set depth [expr {$depth + $step}]
    if {![dict exists $into $unit] || [dict get $into $unit] > $depth} {
      dict set into $unit $depth
    }
  }
  return $into
}

proc forward {name} {
  global forward_memo cell_kind unit_of loads_of scan_pins
  if {[info exists forward_memo($name)]} {
    return $forward_memo($name)
  }
  set forward_memo($name) {}
  set nearest {}
  foreach net [expr {[info exists loads_of($name)] ? $loads_of($name) : {}}] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set load [string map {\\ ""} [[$iterm getInst] getName]]
      if {![info exists cell_kind($load)] || $cell_kind($load) eq "boundary" || $pin in $scan_pins} {
        continue
      }
      if {[info exists unit_of($load)]} {
        set nearest [merge_nearest $nearest [list $unit_of($load) 0] 1]
      } elseif {$cell_kind($load) ne "register" || [regexp {^_\d+_$} $load]} {
        set nearest [merge_nearest $nearest [forward $load] 1]
      }
    }
  }
  set forward_memo($name) $nearest
  return $nearest
}

proc backward {name} {
  global backward_memo cell_kind unit_of inputs_of scan_pins
  if {[info exists backward_memo($name)]} {
    return $backward_memo($name)
  }
  set backward_memo($name) {}
  set nearest {}
  foreach input [expr {[info exists inputs_of($name)] ? $inputs_of($name) : {}}] {
    lassign $input pin net
    if {$pin in $scan_pins || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [string map {\\ ""} [[$iterm getInst] getName]]
      if {[info exists unit_of($driver)]} {
        set nearest [merge_nearest $nearest [list $unit_of($driver) 0] 1]
      } elseif {[info exists cell_kind($driver)] && $cell_kind($driver) ne "boundary"} {
        set nearest [merge_nearest $nearest [backward $driver] 1]
      }
    }
  }
  set backward_memo($name) $nearest
  return $nearest
}

# The unit nearest a cell, and how it was found: the only unit that the
# cell feeds, the nearest of several (on equal depth the first in the
# table), or backwards from the registers that feed it
proc nearest_unit {name units} {
  foreach direction {forward backward} {
    set nearest [$direction $name]
    set best ""
    foreach {unit pattern} $units {
      if {[dict exists $nearest $unit] && ($best eq "" || [dict get $nearest $unit] < [dict get $nearest $best])} {
        set best $unit
      }
    }
    if {$best eq ""} {
      continue
    }
    if {$direction eq "backward"} {
      return [list $best backward]
    }
    return [list $best [expr {[dict size $nearest] == 1 ? "one unit" : "nearest of several"}]]
  }
  return {"" none}
}

# Pins that a buffer serves: scan data (SI), scan enable (SE) or function
proc served_pins {name} {
  global served_memo cell_kind loads_of
  if {[info exists served_memo($name)]} {
    return $served_memo($name)
  }
  set served_memo($name) {}
  set served {}
  foreach net [expr {[info exists loads_of($name)] ? $loads_of($name) : {}}] {
    if {[llength [$net getBTerms]]} {
      lappend served function
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set load [string map {\\ ""} [[$iterm getInst] getName]]
      if {![info exists cell_kind($load)]} {
        continue
      }
      if {$pin eq "SI"} {
        lappend served "scan data"
      } elseif {$pin eq "SE"} {
        lappend served "scan enable"
      } elseif {$cell_kind($load) in {register boundary}} {
        lappend served function
      } else {
        lappend served {*}[served_pins $load]
      }
    }
  }
  set served_memo($name) [lsort -unique $served]
  return $served_memo($name)
}

# Counts of one level by row: cells and registers
proc count_level {block units} {
  global cell_kind cell_master unit_of anonymous forward_memo backward_memo served_memo
  array unset forward_memo
  array unset backward_memo
  array unset served_memo
  read_netlist $block $units

  # Unnamed registers take the unit of the registers they feed
  foreach name $anonymous {
    set unit [lindex [nearest_unit $name $units] 0]
    if {$unit ne ""} {
      set unit_of($name) $unit
    }
  }
  array unset forward_memo
  array unset backward_memo

  set rows [dict create]
  set ::methods [dict create "register name" 0 "one unit" 0 "nearest of several" 0 backward 0]
  foreach name [array names cell_master] {
    set kind $cell_kind($name)
    set register [regexp $::sequential_masters $cell_master($name)]
    switch -- $kind {
      register -
      logic {
        if {[info exists unit_of($name)] && $name ni $anonymous} {
          set row $unit_of($name)
          dict incr ::methods "register name"
        } else {
          lassign [nearest_unit $name $units] row method
          dict incr ::methods $method
        }
        if {$row eq ""} {
          set row unattributed
          fail "no unit for $name ($cell_master($name))"
        }
      }
      "hold buffers" -
      "repair buffers" {
        set served [served_pins $name]
        if {$served eq {{scan data}}} {
          set row "$kind, scan data"
        } elseif {$served eq {{scan enable}}} {
          set row "scan-enable buffers"
        } else {
          set row "$kind, function"
        }
      }
      default {
        set row $kind
      }
    }
    dict incr rows "$row cells"
    dict incr rows "$row registers" $register
  }
  return $rows
}

set row_order [concat [dict keys $top_units] [dict keys $slice_units] {
  "tie cells" unattributed "clock buffers" "clock dummy loads" "scan lockups, buffers" "scan repeaters" "spare cells" "scan-enable buffers" "port buffers"
  "hold buffers, function" "hold buffers, scan data" "repair buffers, function" "repair buffers, scan data"
}]

proc print_rows {rows total} {
  global row_order
  line [format "%-28s %8s %10s %7s" row cells registers share]
  set listed 0
  set printed {}
  foreach row $row_order {
    if {[dict exists $rows "$row cells"] && $row ni $printed} {
      lappend printed $row
      set cells [dict get $rows "$row cells"]
      incr listed $cells
      line [format "%-28s %8d %10d %6.1f%%" $row $cells [dict get $rows "$row registers"] [expr {100.0 * $cells / $total}]]
    }
  }
  foreach key [dict keys $rows "* cells"] {
    set row [string range $key 0 end-6]
    if {$row ni $printed} {
      fail "row $row is not in the table's order"
    }
  }
  return $listed
}

set totals [dict create]
foreach {design file report units} [list lmu_slice $slice_db $slice_report $slice_units lmu_top $top_db $top_report $top_units] {
  if {$output ne ""} {
    close $output
  }
  file mkdir [file dirname $report]
  set output [open $report w]
  set block [load_level $file $design]
  line "size_by_unit: $design in $file, [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
  set rows [count_level $block $units]
  set total [llength [array names cell_master]]
  set listed [print_rows $rows $total]
  if {$listed != $total} {
    fail "rows add up to $listed, not $total"
  }
  line [format "%-28s %8d" "placed cells" $total]
  line "attributed: [dict get $methods {register name}] registers by name,\
    [dict get $methods {one unit}] cells by the one unit they feed,\
    [dict get $methods {nearest of several}] by the nearest of several,\
    [dict get $methods backward] by the registers feeding them"
  dict for {kind count} $not_counted {
    line [format "%-28s %8d  not counted" $kind $count]
  }
  dict set totals $design cells $total
  dict set totals $design macros [dict get $not_counted macros]
}

# The unit: every copy of the slice and the top's own cells
set slice_cells [dict get $totals lmu_slice cells]
set top_cells [dict get $totals lmu_top cells]
set copies [dict get $totals lmu_top macros]
set srams [dict get $totals lmu_slice macros]
line [format "unit: %d placed cells = %d x %d + %d, %d SRAMs" \
  [expr {$copies * $slice_cells + $top_cells}] $copies $slice_cells $top_cells [expr {$copies * $srams}]]
finish

# Cell counts, SLVT share and the unit's size, on the databases of both levels (openroad)

source flow/platform.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set slice_db [setting MEASURE_SLICE_DB build/lmu_slice/final.odb]
set top_db [setting MEASURE_TOP_DB build/lmu_top/final.odb]
set slice_report [setting MEASURE_SLICE_REPORT build/lmu_slice/reports/measure.txt]
set top_report [setting MEASURE_TOP_REPORT build/lmu_top/reports/measure.txt]

# The specification's SLVT cap and its plan for the ECO's room
set slvt_limit 25.0
set slvt_plan 15.0

# Planned size: the measured count of the first full pass with 6 lanes, as
# the specification's "Size" section derives it, against the requirements'
# estimate of about 230,000. The unit is held within 5% of the plan, which
# leaves room for an ECO's 4% and catches a netlist that grew unnoticed.
set requirements_estimate 230000
set unit_plan 267626
set unit_tolerance 0.05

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
  line "measure: $failures of $checks checks failed"
  if {$output ne ""} {
    close $output
  }
  exit [expr {$failures ? 1 : 0}]
}

proc open_report {file} {
  global output
  if {$output ne ""} {
    close $output
  }
  file mkdir [file dirname $file]
  set output [open $file w]
}

proc percent {part whole} {
  return [expr {100.0 * $part / max($whole, 1)}]
}

# Instances by kind. Standard cells are all but macros, taps and the
# physical-only spacers (fill and decap, both CORE SPACER in the kit).
proc count_cells {block} {
  set counts [dict create cells 0 slvt 0 taps 0 spacers 0 macros 0 unplaced 0 \
    flip-flops 0 latches 0 "clock gates" 0 buffers 0 inverters 0 "hold buffers" 0]
  set blocks [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      dict incr blocks $name
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
      continue
    }
    if {[$master isFiller]} {
      dict incr counts spacers
      continue
    }
    dict incr counts cells
    if {![$inst isPlaced]} {
      dict incr counts unplaced
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
    foreach {kind pattern} {flip-flops {[SD]DF*} latches DLL* "clock gates" ICG* buffers BUF* inverters INV* "hold buffers" HB*} {
      if {[string match $pattern $name]} {
        dict incr counts $kind
      }
    }
  }
  dict set counts blocks $blocks
  return $counts
}

# Spare cells by region. Each cluster must be complete, with every input
# on its tie-low cell and no output used, its flip-flop on a clock, on
# scan_en and in a chain, and each cell near the registers of its region.
source flow/spares.tcl
set spare_reach 20.0

proc spare_cluster_masters {with_flop} {
  global spare_gates spare_tie_master spare_flop_master spare_flavour
  set masters [list ${spare_tie_master}_ASAP7_75t_$spare_flavour]
  foreach {kind name} $spare_gates {
    lappend masters ${name}_ASAP7_75t_$spare_flavour
  }
  if {$with_flop} {
    lappend masters ${spare_flop_master}_ASAP7_75t_$spare_flavour
  }
  return [lsort $masters]
}

# Spares of the top that a metal-only change has taken, read from its patch
# report (MEASURE_SPARES_USED). Their pins left the tie-low net on purpose, so
# they are counted as used and checked as connected instead.
set spares_used [dict create]
set spares_used_file [setting MEASURE_SPARES_USED ""]
if {$spares_used_file ne ""} {
  if {![file readable $spares_used_file]} {
    result spares-used 0 "could not run: no patch report $spares_used_file"
    finish
  }
  set channel [open $spares_used_file]
  set stated -1
  foreach text [split [read $channel] "\n"] {
    if {[regexp {^\S+\s+\S+\s+(spare_[a-z]+_\d+_\S+)\s+(\S+)\s+\(} $text -> name master]} {
      dict set spares_used $name $master
    } elseif {[regexp {^(\d+) spare cells used} $text -> count]} {
      set stated $count
    }
  }
  close $channel
  if {$stated != [dict size $spares_used]} {
    result spares-used 0 "could not run: $spares_used_file names [dict size $spares_used] spare cells but states $stated"
    finish
  }
}

# A spare flip-flop stays within the repair's reach: it joins a chain, and
# the hold repair buffers the chain's nets, which it refuses to do at a
# dont_touch load (RSZ-3009). The repair may therefore give it another drive
# or flavour of the same scan flip-flop (SDFHx2 RVT for the ring's in run
# top-11); any SDFH master counts as the planned one, and such masters are
# named in the result.
proc spare_planned_master {master} {
  global spare_flop_master spare_flavour
  if {[string match SDFH* $master]} {
    return ${spare_flop_master}_ASAP7_75t_$spare_flavour
  }
  return $master
}

proc check_spares {block design cells} {
  global spare_regions spare_reach
  # The patch report names cells of the top
  set spares_used [expr {$design eq "lmu_top" ? $::spares_used : [dict create]}]
  set units [$block getDbUnitsPerMicron]
  set clusters [dict create]
  set registers [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^spare_([a-z]+)_(\d+)_} $name -> key index]} {
      dict lappend clusters "$key $index" $inst
      continue
    }
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    foreach {key count flops pattern} $spare_regions($design) {
      if {[regexp $pattern $name]} {
        dict lappend registers $key [$inst getLocation]
        break
      }
    }
  }

  set total 0
  set used_total 0
  set found_used {}
  foreach {key planned flops pattern} $spare_regions($design) {
    set found 0
    set members_found 0
    set used 0
    set flop_count 0
    set faults {}
    set repaired {}
    for {set index 0} {$index < $planned} {incr index} {
      if {![dict exists $clusters "$key $index"]} {
        lappend faults "cluster $index missing"
        continue
      }
      incr found
      set members [dict get $clusters "$key $index"]
      incr total [llength $members]
      incr members_found [llength $members]
      set has_flop [expr {[lsearch -glob [lmap inst $members {[$inst getMaster] getName}] SDFH*] >= 0}]
      incr flop_count $has_flop
      set masters [lsort [lmap inst $members {spare_planned_master [[$inst getMaster] getName]}]]
      foreach inst $members {
        set master [[$inst getMaster] getName]
        if {[spare_planned_master $master] ne $master} {
          lappend repaired "[$inst getName] $master"
        }
      }
      if {$masters ne [spare_cluster_masters $has_flop]} {
        lappend faults "cluster $index holds $masters"
      }
      foreach inst $members {
        set name [$inst getName]
        set taken [dict exists $spares_used $name]
        if {$taken} {
          incr used
          lappend found_used $name
          if {[[$inst getMaster] getName] ne [dict get $spares_used $name]} {
            lappend faults "$name is [[$inst getMaster] getName], not [dict get $spares_used $name] as the patch states"
          }
        }
        lappend faults {*}[spare_faults $inst $has_flop $taken]
        lappend faults {*}[spare_distance_fault $inst [dict get $registers $key] $units]
      }
    }
    if {$flop_count != $flops} {
      lappend faults "$flop_count flip-flops, planned $flops"
    }
    incr used_total $used
    set usage [expr {[dict size $spares_used] ? [format ", %d cells: %d used, %d left" $members_found $used [expr {$members_found - $used}]] : ""}]
    result spares-$key [expr {![llength $faults]}] \
      [format "%d of %d clusters, %d flip-flops%s%s%s" $found $planned $flop_count $usage \
        [expr {[llength $repaired] ? " (as repaired: [join $repaired {, }])" : ""}] \
        [expr {[llength $faults] ? "; [join [lrange $faults 0 4] {; }]" : ""}]]
  }
  result spares [expr {$total > 0}] [format "%d spare cells, %.2f%% of %d standard cells" $total [percent $total $cells] $cells]
  if {[dict size $spares_used]} {
    set missing {}
    foreach name [dict keys $spares_used] {
      if {$name ni $found_used} {
        lappend missing $name
      }
    }
    result spares-used [expr {![llength $missing]}] \
      [format "%d of %d spare cells used, %d left%s" $used_total $total [expr {$total - $used_total}] \
        [expr {[llength $missing] ? "; not found as spares: [join $missing {, }]" : ""}]]
  }
}

# A spare's own pins: supplies connected, inputs on the cluster's tie-low
# net, outputs free, and a flip-flop clocked, on scan_en and in a chain. A
# used spare needs every input connected and an output that drives a load.
proc spare_faults {inst has_flop {used 0}} {
  set faults {}
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend faults "$name/[[$iterm getMTerm] getName] on no $kind net"
      }
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$used} {
      if {$net eq "NULL"} {
        lappend faults "$name/$pin unconnected though used"
      } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend faults "$name/$pin drives nothing though used"
      }
      continue
    }
    if {[string match SDFH* $master]} {
      switch $pin {
        D { set wanted tie }
        CLK { set wanted clock }
        SE { set wanted scan_en }
        SI { set wanted chain }
        QN { set wanted chain }
      }
    } elseif {[string match TIE* $master]} {
      set wanted [expr {[string match TIELO* $master] ? "tie" : "free"}]
    } else {
      set wanted [expr {[$iterm isInputSignal] ? "tie" : "free"}]
    }
    set fault [spare_net_fault $net $wanted $inst]
    if {$fault ne ""} {
      lappend faults "$name/$pin $fault"
    }
  }
  return $faults
}

proc spare_net_fault {net wanted inst} {
  if {$wanted eq "free"} {
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return "drives a load"
    }
    return ""
  }
  if {$net eq "NULL"} {
    return "unconnected"
  }
  switch $wanted {
    tie {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          return ""
        }
      }
      return "not tied low"
    }
    clock {
      if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
        return "not on a clock net ([$net getName])"
      }
    }
    scan_en {
      if {[port_behind_buffers $net] ne "scan_en"} {
        return "not on the scan enable ([$net getName])"
      }
    }
    chain {
      set others [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {$iterm getInst}] $inst]
      if {![llength $others] && ![llength [$net getBTerms]]} {
        return "not in a chain"
      }
    }
  }
  return ""
}

# The input port that drives a net through buffers only
proc port_behind_buffers {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc spare_distance_fault {inst locations units} {
  global spare_reach
  lassign [$inst getLocation] x y
  set nearest Inf
  foreach location $locations {
    lassign $location rx ry
    set nearest [expr {min($nearest, hypot($x - $rx, $y - $ry) / $units)}]
  }
  if {$nearest > $spare_reach} {
    return [list [format "%s lies %.1f um from its region" [$inst getName] $nearest]]
  }
  return {}
}

# Each level's database in its own odb database, so that one session
# measures both
proc load_level {file design} {
  if {![file readable $file]} {
    result $design 0 "could not run: no database $file"
    finish
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $file} message]} {
    result $design 0 "could not run: $file: $message"
    finish
  }
  set block [[$database getChip] getBlock]
  if {[$block getName] ne $design} {
    result $design 0 "could not run: $file holds [$block getName], not $design"
    finish
  }
  return $block
}

set levels [dict create]
foreach {design file report} [list lmu_slice $slice_db $slice_report lmu_top $top_db $top_report] {
  if {$output ne ""} {
    line "measure: $design_failures of $design_checks checks of $previous failed"
  }
  open_report $report
  set previous $design
  set design_checks $checks
  set design_failures $failures
  line "measure: $design in $file"
  set block [load_level $file $design]
  set counts [count_cells $block]
  dict set levels $design $counts
  set cells [dict get $counts cells]

  # Placed standard cells, taps apart
  if {!$cells} {
    result cells 0 "could not run: no standard cell in $file"
    finish
  }
  set kinds [join [lmap kind {flip-flops latches "clock gates" buffers inverters "hold buffers"} {format "%s %d" $kind [dict get $counts $kind]}] ", "]
  result cells [expr {![dict get $counts unplaced]}] \
    [format "%d placed standard cells without taps (%d with taps), %d unplaced; %s; not counted: %d taps, %d fill and decap, %d macros" \
      $cells [expr {$cells + [dict get $counts taps]}] [dict get $counts unplaced] $kinds \
      [dict get $counts taps] [dict get $counts spacers] [dict get $counts macros]]

  # SLVT share of the standard cells
  set share [percent [dict get $counts slvt] $cells]
  result slvt [expr {$share <= $slvt_limit}] \
    [format "%.1f%% (%d of %d standard cells), limit %g%%, plan under %g%% (%s)" $share [dict get $counts slvt] $cells \
      $slvt_limit $slvt_plan [expr {$share < $slvt_plan ? "within the plan" : "over the plan"}]]
  check_spares $block $design $cells
  set design_checks [expr {$checks - $design_checks}]
  set design_failures [expr {$failures - $design_failures}]
}

# The unit: every copy of the slice and the top's own cells
set slice_cells [dict get $levels lmu_slice cells]
set top_counts [dict get $levels lmu_top]
set blocks [dict get $top_counts blocks]
set copies [expr {[dict exists $blocks lmu_slice] ? [dict get $blocks lmu_slice] : 0}]
if {$copies != 8} {
  result unit-size 0 "could not run: the top holds $copies copies of lmu_slice, not 8"
  finish
}
set unit [expr {$copies * $slice_cells + [dict get $top_counts cells]}]
set unit_taps [expr {$unit + $copies * [dict get $levels lmu_slice taps] + [dict get $top_counts taps]}]
set ratio [expr {double($unit) / $unit_plan}]
set srams [expr {$copies * [dict get $levels lmu_slice macros]}]
result unit-size [expr {abs($ratio - 1.0) <= $unit_tolerance}] \
  [format "%d placed cells = %d x %d + %d (%d with taps), %.3f of the plan's %d, bound %.2f to %.2f; %.3f of the requirements' estimate %d; %d SRAMs" \
    $unit $copies $slice_cells [dict get $top_counts cells] $unit_taps $ratio $unit_plan \
    [expr {1.0 - $unit_tolerance}] [expr {1.0 + $unit_tolerance}] \
    [expr {double($unit) / $requirements_estimate}] $requirements_estimate $srams]

finish

# Floorplan and scan targets of a placed or routed slice or top (CHECK_DB=DATABASE, CHECK_ROUTED=1 for a routed one)

source flow/platform.tcl

set checks 0
set failures 0

proc report {name passed detail} {
  global checks failures
  incr checks
  if {!$passed} {
    incr failures
  }
  puts [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# A check that cannot run fails with its reason
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name 0 "could not run: $message"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc area_um2 {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The edge of the die that a pin shape lies on
proc pin_side {box die} {
  set sides {}
  if {[$box xMin] == [$die xMin]} { lappend sides west }
  if {[$box xMax] == [$die xMax]} { lappend sides east }
  if {[$box yMin] == [$die yMin]} { lappend sides south }
  if {[$box yMax] == [$die yMax]} { lappend sides north }
  return $sides
}

# The port that drives a net, through buffers only
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL database             no placed database given (CHECK_DB)"
  exit 1
}

foreach file [concat [kit_liberty SS] [kit_macro_liberty]] {
  read_liberty $file
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $design in $::env(CHECK_DB)"

if {$design ni {lmu_slice lmu_top}} {
  report level 0 "$design is neither lmu_slice nor lmu_top"
  exit 1
}

# Signal nets with wires, none before routing
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# Utilization, the specification's floorplan figure: the synthesized cells
# after scan replacement, taps and macros over the core. The cells are those
# of scan.odb beside the placed database, before any repair buffer.
check utilization {
  set scan_db [file join [file dirname $::env(CHECK_DB)] scan.odb]
  # An ECO build holds no scan.odb and is measured on its source's
  if {[info exists ::env(CHECK_SCAN_DB)] && $::env(CHECK_SCAN_DB) ne ""} {
    set scan_db $::env(CHECK_SCAN_DB)
  }
  if {![file exists $scan_db]} {
    error "no $scan_db"
  }
  set scan_database [odb::dbDatabase_create]
  odb::read_db $scan_database $scan_db
  set cells 0.0
  foreach inst [[[$scan_database getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      set cells [expr {$cells + [area_um2 $master]}]
    }
  }
  odb::dbDatabase_destroy $scan_database
  set taps 0.0
  set blocks 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + [area_um2 $master]}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + [area_um2 $master]}]
    }
  }
  set core_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set percent [expr {100.0 * ($cells + $taps + $blocks) / $core_um2}]
  set detail [format "%.1f%% (cells %.0f, taps %.0f, macros %.0f over core %.0f um2)" $percent $cells $taps $blocks $core_um2]
  if {$design eq "lmu_slice"} {
    # 52% within one point
    report utilization [expr {abs($percent - 52.0) <= 1.0}] "$detail, target 52 +/- 1%"
  } else {
    puts "INFO utilization           $detail, no target at the top"
  }

  # The same figure with this database's cells, which after routing hold
  # the tree, hold buffers and repair. Fill and decap are left out.
  set cells 0.0
  set spacers 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      set spacers [expr {$spacers + [area_um2 $master]}]
    } elseif {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      set cells [expr {$cells + [area_um2 $master]}]
    }
  }
  puts [format "INFO utilization           %s %.1f%% (cells %.0f, taps %.0f, macros %.0f over core %.0f um2; fill and decap %.0f um2 not counted)" \
    [expr {$routed ? "routed" : "placed"}] [expr {100.0 * ($cells + $taps + $blocks) / $core_um2}] $cells $taps $blocks $core_um2 $spacers]
}

# Keep-outs: on every side that faces the core, no row and no cell comes
# nearer a macro than the flow's row halo, whether an instance halo or the
# cut rows keep it clear
check keep-outs {
  set clearance [expr {round($row_halo * [$block getDbUnitsPerMicron]) - 1}]
  set near {}
  set kinds {}
  if {![llength [macros]]} {
    error "no macro found"
  }
  foreach macro [macros] {
    set halo [$macro getHalo]
    if {$halo ne "NULL"} {
      lappend kinds "halo [format %.2f [microns [$halo xMin]]]"
    } else {
      lappend kinds "rows cut"
    }
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $clearance}]
    set y1 [expr {[$box yMin] - $clearance}]
    set x2 [expr {[$box xMax] + $clearance}]
    set y2 [expr {[$box yMax] + $clearance}]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMax] > $x1 && [$area xMin] < $x2 && [$area yMax] > $y1 && [$area yMin] < $y2} {
        lappend near "row [$row getName] at [$macro getName]"
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
        lappend near "[$inst getName] at [$macro getName]"
      }
    }
  }
  report keep-outs [expr {![llength $near]}] \
    "[llength [macros]] macros ([join [lsort -unique $kinds] ", "]), at least [format %.2f $row_halo] um clear; too near: [llength $near] [lrange $near 0 3]"
}

# Pin sides and layers
check pin-sides {
  set wrong {}
  set counts [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend wrong "$name unplaced"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set sides [pin_side $box $die]
        if {$design eq "lmu_slice"} {
          if {$supply} {
            set expected M6
            set ok [expr {$layer eq "M6"}]
          } else {
            set expected "south M5"
            set ok [expr {$layer eq "M5" && "south" in $sides}]
          }
        } elseif {$supply} {
          set expected "M8 or M9"
          set ok [expr {$layer in {M8 M9}}]
        } elseif {[regexp {^(act|wgt)_} $name]} {
          set expected west
          set ok [expr {"west" in $sides}]
        } elseif {[regexp {^res_} $name]} {
          set expected east
          set ok [expr {"east" in $sides}]
        } elseif {[regexp {^(clk|rst_n|ring_|scan_)} $name]} {
          # north, over the channel between columns 1 and 2
          set west_slice [[$block findInst u_slice_1] getBBox]
          set east_slice [[$block findInst u_slice_2] getBBox]
          set expected "north between u_slice_1 and u_slice_2"
          set ok [expr {"north" in $sides && [$box xMin] >= [$west_slice xMax] && [$box xMax] <= [$east_slice xMin]}]
        } else {
          set expected "a known interface"
          set ok 0
        }
        if {!$supply && [[$box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer [expr {$design eq "lmu_slice" ? "M6" : "M7"}]] getRoutingLevel]} {
          set ok 0
          set expected "$expected, at most [expr {$design eq "lmu_slice" ? "M6" : "M7"}]"
        }
        if {!$ok} {
          lappend wrong "$name on $layer [join $sides /] (wanted $expected)"
        }
        dict incr counts [expr {$supply ? "supply" : [lindex [concat $sides none] 0]}]
      }
    }
  }
  set summary [join [lmap {side count} $counts {format "%s %d" $side $count}] ", "]
  report pin-sides [expr {![llength $wrong]}] "shapes: $summary; wrong: [llength $wrong] [lrange $wrong 0 3]"
}

# Macro orientations
check orientations {
  set wrong {}
  set seen {}
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach macro [macros] {
    set name [$macro getName]
    set orient [$macro getOrient]
    set box [$macro getBBox]
    if {$design eq "lmu_slice"} {
      # SRAM pins face the centre: the west ones mirrored, the east ones not
      set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
      set expected [expr {$west ? "MY" : "R0"}]
      lappend seen "[expr {$west ? "west" : "east"}] $orient"
    } else {
      if {![regexp {^u_slice_([0-7])$} $name -> index]} {
        lappend wrong "$name is no slice"
        continue
      }
      set expected [expr {$index < 4 ? "R0" : "MX"}]
      lappend seen "$name $orient"
    }
    if {$orient ne $expected} {
      lappend wrong "$name $orient (wanted $expected)"
    }
  }
  if {$design eq "lmu_top"} {
    # North row above the south row, columns 0 to 3 from west to east
    for {set column 0} {$column < 4} {incr column} {
      set north [[$block findInst u_slice_$column] getBBox]
      set south [[$block findInst u_slice_[expr {$column + 4}]] getBBox]
      if {[$north yMin] <= [$south yMax]} {
        lappend wrong "u_slice_$column not north of u_slice_[expr {$column + 4}]"
      }
      if {$column > 0 && [$north xMin] <= [[[$block findInst u_slice_[expr {$column - 1}]] getBBox] xMax]} {
        lappend wrong "u_slice_$column not east of u_slice_[expr {$column - 1}]"
      }
    }
  }
  report orientations [expr {![llength $wrong]}] "[join [lsort -unique $seen] ", "]; wrong: [llength $wrong] [lrange $wrong 0 3]"
}

# Slices on the grid: every copy's M5 pins on the top's M5 tracks
if {$design eq "lmu_top"} {
  check slice-grid {
    set tech [[ord::get_db] getTech]
    set tracks [lsort -integer -unique [[$block findTrackGrid [$tech findLayer M5]] getGridX]]
    set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set origin [lindex $tracks 0]
    set off {}
    foreach macro [macros] {
      lassign [$macro getLocation] x y
      set grid [$tech getManufacturingGrid]
      if {$x % $grid || $y % $grid} {
        lappend off "[$macro getName] origin off the manufacturing grid"
      }
      foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set shape [$iterm getBBox]
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {[lsearch -sorted -integer $tracks $centre] < 0} {
          lappend off "[$macro getName]/[[$iterm getMTerm] getName] at [format %.3f [microns $centre]]"
        }
      }
    }
    report slice-grid [expr {![llength $off]}] "M5 tracks every [format %.3f [microns $step]] um from [format %.3f [microns $origin]]; off: [llength $off] [lrange $off 0 3]"
  }
}

# Scan: every flip-flop is a scan flip-flop with SE on scan_en, and every
# clock gate has its test enable there too
check scan {
  set plain {}
  set loose {}
  set flops 0
  set gates 0
  set lockups 0
  foreach register [all_registers -cells] {
    set inst [sta::sta_to_db_inst $register]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match ICG* $master]} {
      continue
    }
    # Lockup latches where a chain changes clock domain
    if {[string match DLL* $master]} {
      incr lockups
      continue
    }
    incr flops
    if {![string match SDFH* $master]} {
      lappend plain "[$inst getName] $master"
      continue
    }
    if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend loose "[$inst getName] SE"
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
      if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        lappend loose "[$inst getName] SE"
      }
    }
  }
  if {!$flops} {
    error "no flip-flop found"
  }
  report scan [expr {![llength $plain] && ![llength $loose]}] \
    "$flops flip-flops, $gates clock gates, $lockups lockup latches; not scan: [llength $plain] [lrange $plain 0 3]; SE off scan_en: [llength $loose] [lrange $loose 0 3]"
}

# Routing layers of the flow, as saved in the database
check routing-layers {
  set top_layer [expr {$design eq "lmu_slice" ? "M6" : "M7"}]
  set tech [[ord::get_db] getTech]
  set highest [$block getMaxRoutingLayer]
  set wanted [[$tech findLayer $top_layer] getRoutingLevel]
  set name [expr {$highest > 0 ? [[$tech findRoutingLayer $highest] getName] : "unset"}]
  report routing-layers [expr {$highest == $wanted}] "signals up to $name, wanted $top_layer"
}

# Layers of the signal wires themselves, once routed
check signal-wires {
  set top_layer [expr {$design eq "lmu_slice" ? "M6" : "M7"}]
  set tech [[ord::get_db] getTech]
  set highest [[$tech findLayer $top_layer] getRoutingLevel]
  if {!$routed} {
    if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
      error "no signal net has a wire, though CHECK_ROUTED is set"
    }
    puts "INFO signal-wires          not checked: no signal net has a wire before routing"
  } else {
    set decoder [odb::dbWireDecoder]
    set nets 0
    set uses [dict create]
    set above {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      incr nets
      set levels {}
      $decoder begin [$net getWire]
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
          lappend levels [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
          lappend levels [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                                   $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_RECT]} {
          lappend levels [[$decoder getLayer] getRoutingLevel]
        }
      }
      set levels [lsort -integer -unique $levels]
      foreach level $levels {
        if {$level > 0} {
          dict incr uses $level
        }
      }
      if {[lindex $levels end] > $highest} {
        lappend above "[$net getName] on [[$tech findRoutingLayer [lindex $levels end]] getName]"
      }
    }
    set summary [join [lmap level [lsort -integer [dict keys $uses]] {format "%s %d" [[$tech findRoutingLayer $level] getName] [dict get $uses $level]}] ", "]
    report signal-wires [expr {![llength $above]}] \
      "$nets routed signal nets, nets by layer: $summary; allowed up to $top_layer; above it: [llength $above] [lrange $above 0 3]"
  }
}

# Channels between macros: at most 12 um
check channels {
  set widths {}
  set wrong {}
  if {$design eq "lmu_top"} {
    foreach row {{0 1 2 3} {4 5 6 7}} {
      foreach west [lrange $row 0 2] east [lrange $row 1 3] {
        set gap [microns [expr {[[[$block findInst u_slice_$east] getBBox] xMin] - [[[$block findInst u_slice_$west] getBBox] xMax]}]]
        lappend widths [format %.3f $gap]
        if {$gap <= 0 || $gap > 12.0} {
          lappend wrong "u_slice_$west to u_slice_$east [format %.3f $gap] um"
        }
      }
    }
  } else {
    # Stacked SRAMs on the same side of the slice
    foreach first [macros] {
      foreach second [macros] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$b yMin] < [$a yMax] || [$b xMin] >= [$a xMax] || [$b xMax] <= [$a xMin]} {
          continue
        }
        set gap [microns [expr {[$b yMin] - [$a yMax]}]]
        lappend widths [format %.3f $gap]
        if {$gap > 12.0} {
          lappend wrong "[$first getName] to [$second getName] [format %.3f $gap] um"
        }
      }
    }
  }
  if {![llength $widths]} {
    error "no channel found"
  }
  set detail "widths [lsort -unique $widths] um, at most 12; wrong: [llength $wrong] [lrange $wrong 0 3]"
  if {$design eq "lmu_top"} {
    # Outside the spine only repeaters and clock buffers
    set spine_bottom [[[$block findInst u_slice_4] getBBox] yMax]
    set spine_top [[[$block findInst u_slice_0] getBBox] yMin]
    set logic {}
    set repeaters 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell yMin] >= $spine_bottom && [$cell yMax] <= $spine_top} {
        continue
      }
      if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        incr repeaters
      } else {
        lappend logic "[$inst getName] [$master getName]"
      }
    }
    lappend wrong {*}$logic
    append detail "; outside the spine $repeaters repeaters and [llength $logic] other cells [lrange $logic 0 3]"
  }
  report channels [expr {![llength $wrong]}] $detail
}

puts "check_floorplan: $failures of $checks checks failed"
exit [expr {$failures ? 1 : 0}]

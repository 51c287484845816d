# Pin map of a routed level, one row per port or bus (openroad)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting PIN_MAP_DB build/lmu_top/final.odb]
set report [setting PIN_MAP_REPORT build/lmu_top/reports/pin_map.txt]

if {![file exists $database]} {
  puts "FAIL pin_map: no database $database"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set die [$block getDieArea]
set units [[$block getTech] getDbUnitsPerMicron]
set die_width [expr {double([$die xMax] - [$die xMin]) / $units}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $units}]

# Group bits by bus name
set names {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  regsub {\[[0-9]+\]$} $name {} bus
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    puts "FAIL pin_map: $name has no pin"
    exit 1
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
      set layer [[$box getTechLayer] getName]
      if {$y >= $die_height - 1.0} {
        set edge north
        set along $x
      } elseif {$y <= 1.0} {
        set edge south
        set along $x
      } elseif {$x <= 1.0} {
        set edge west
        set along $y
      } elseif {$x >= $die_width - 1.0} {
        set edge east
        set along $y
      } else {
        puts "FAIL pin_map: $name lies inside the die at ($x, $y)"
        exit 1
      }
      if {![dict exists $names $bus]} {
        dict set names $bus [dict create direction [$term getIoType] edges {} layers {} bits 0 low $along high $along]
      }
      set entry [dict get $names $bus]
      if {$edge ni [dict get $entry edges]} {
        dict lappend entry edges $edge
      }
      if {$layer ni [dict get $entry layers]} {
        dict lappend entry layers $layer
      }
      dict set entry low [expr {min([dict get $entry low], $along)}]
      dict set entry high [expr {max([dict get $entry high], $along)}]
      dict incr entry bits
      dict set names $bus $entry
    }
  }
}

# Report
file mkdir [file dirname $report]
set output [open $report w]
set header [format "%-18s %-7s %5s %-6s %-8s %s" port dir bits edge layers "span along the edge, um"]
puts $output "# [$block getName]: die $die_width x $die_height um; x from the west edge, y from the south edge"
puts $output $header
puts $header
foreach bus [lsort -dictionary [dict keys $names]] {
  set entry [dict get $names $bus]
  set line [format "%-18s %-7s %5d %-6s %-8s %.3f to %.3f" $bus [string tolower [dict get $entry direction]] \
    [dict get $entry bits] [join [dict get $entry edges] ,] [join [lsort [dict get $entry layers]] ,] \
    [dict get $entry low] [dict get $entry high]]
  puts $output $line
  puts $line
}
close $output

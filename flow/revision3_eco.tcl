# Revision 3: the functional patch on revision 2's final top, made with
# spare cells only. No cell moves, changes master or is added or removed.
# The spares that the patch uses are found by region, kind and distance,
# their inputs leave the tie net, and every net whose pins change loses its
# wire, except a net that only gains pins and whose wire reaches above M4:
# that net keeps its wire, since the masks above M4 stay revision 2's, and
# the router joins its new pins to it with a stub on M2 to M4. The router
# then takes only those nets (flow/revision3_route.py).

source flow/common.tcl

read_db $build_dir/revision2.odb

# Names in the database keep the netlist's escapes
foreach inst [[block] getInsts] {
  set instance([string map {\\ ""} [$inst getName]]) $inst
}

set report {}
proc note {text} {
  global report
  lappend report $text
  puts "revision3: $text"
}

proc inst_named {name} {
  global instance
  if {![info exists instance($name)]} {
    error "revision3: no instance $name"
  }
  return $instance($name)
}

proc pin_net {name pin} {
  set iterm [[inst_named $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "revision3: $name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "revision3: [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# A net traced back through buffers and inverters to a register output:
# {register inverted}, where a register's QN counts as one inversion
proc register_behind {net} {
  set inverted 0
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[catch {driver_of $net} driver]} {
      return {}
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$driver getMTerm] getName] eq "QN"} {
        set inverted [expr {!$inverted}]
      }
      return [list [string map {\\ ""} [$inst getName]] $inverted]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Tapped nets
# Finalizers: bit 7 of today's next result is sign & !clear, where clear is
# the zero flag or an underflow. Revision 3's bit 0 is r0 | (clear & !zero)
# and its bit 7 is sign & !zero. Synthesis built clear in bit 7's driver:
# NOR2(!sign, clear) in one finalizer, and AOI211(a, b, !sign, c) with
# clear = a & b | c in the other. The clear inputs must not depend on the
# sign register, so that they equal clear for either sign.
proc fan_in_registers {net} {
  set seen [dict create]
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    if {[catch {driver_of $net} driver]} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend registers [string map {\\ ""} [$inst getName]]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [lsort -unique $registers]
}

set taps [dict create]
set forms [dict create]
foreach side {north south} {
  dict set taps $side bit0 [pin_net "${side}_result\[0\]_reg" D]
  dict set taps $side not_zero [pin_net "u_${side}_finalizer.normal_zero_reg" QN]
  set not_sign [pin_net "u_${side}_finalizer.normal_sign_reg" QN]
  dict set taps $side not_sign $not_sign
  set bit7 [pin_net "${side}_result\[7\]_reg" D]
  set driver [[driver_of $bit7] getInst]
  set pins [dict create]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set master [master_of $driver]
  if {[string match NOR2* $master] && [lsearch [dict values $pins] $not_sign] >= 0} {
    dict set forms $side nor2
    set clear_nets [lsearch -all -inline -not -exact [dict values $pins] $not_sign]
    dict set taps $side clear [lindex $clear_nets 0]
  } elseif {[string match AOI211* $master] && [dict get $pins B] eq $not_sign} {
    dict set forms $side aoi211
    set clear_nets [list [dict get $pins A1] [dict get $pins A2] [dict get $pins C]]
    dict set taps $side clear_a [dict get $pins A1]
    dict set taps $side clear_b [dict get $pins A2]
    dict set taps $side clear_c [dict get $pins C]
  } else {
    error "revision3: ${side}_result\[7\] is driven by $master, a form the patch does not know"
  }
  foreach net $clear_nets {
    if {"u_${side}_finalizer.normal_sign_reg" in [fan_in_registers $net]} {
      error "revision3: $side's clear input [$net getName] depends on the sign register"
    }
  }
  note "$side: bit 7 is driven by $master [$driver getName]; clear from [join [lmap net $clear_nets {$net getName}] {, }], with no sign register in their fan-in"
}

# Ring node 0: the netlist has no net equal to the read data, because the
# register decode and the byte multiplexer share one cone. The patch ORs
# register 4's value into the byte under the data byte's hit-and-read flag,
# the AND3 of data_byte, frame_hit and !frame_write.
set wanted [lsort [list {u_config_node.u_ring_node.data_byte_reg 0} {u_config_node.u_ring_node.frame_hit_reg 0} \
  {u_config_node.u_ring_node.frame_write_reg 1}]]
set read_hit {}
foreach inst [[block] getInsts] {
  if {![string match AND3* [master_of $inst]]} {
    continue
  }
  set found [lsort [lmap pin {A B C} {register_behind [[$inst findITerm $pin] getNet]}]]
  if {$found eq $wanted} {
    lappend read_hit [[$inst findITerm Y] getNet]
  }
}
if {[llength $read_hit] != 1} {
  error "revision3: [llength $read_hit] nets carry node 0's hit-and-read flag, not one"
}
dict set taps ring read_hit [lindex $read_hit 0]
foreach bit {0 1 2} {
  dict set taps ring not_address$bit [pin_net "u_config_node.register_address\[$bit\]_reg" QN]
}
foreach bit {0 1} {
  set sink {}
  foreach iterm [[[block] findNet "u_config_node.u_ring_node.next_byte\\\[$bit\\\]"] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend sink [$iterm getInst]
    }
  }
  if {[llength $sink] != 1} {
    error "revision3: node 0's byte bit $bit has [llength $sink] registers"
  }
  dict set taps ring register$bit [string map {\\ ""} [[lindex $sink 0] getName]]
  dict set taps ring byte$bit [pin_net [dict get $taps ring register$bit] D]
}

# The patch
# Each gate: name, spare kind, {pin signal ...}, output net. A signal is a
# tapped net, a new net of the patch, or "tie" for an input left on the
# cluster's tie-low net. The registers' D pins move to new nets.
# Bit 0 is NAND2(!r0, NAND2(clear, !zero)), or with clear as a & b | c,
# OAI21(AOI21(a, b, c), zero, !r0). Bit 7 is NOR2(!sign, zero).
proc finalizer_patch {side form} {
  if {$form eq "nor2"} {
    set underflow [list \
      ${side}_underflow_n nand2 {A tap:clear B tap:not_zero} new:${side}_underflow_n \
      ${side}_result0_n inv {A tap:bit0} new:${side}_result0_n \
      ${side}_result0 nand2 [list A new:${side}_result0_n B new:${side}_underflow_n] new:${side}_result0 \
      ${side}_zero inv {A tap:not_zero} new:${side}_zero]
  } else {
    set underflow [list \
      ${side}_clear_n aoi21 {A1 tap:clear_a A2 tap:clear_b B tap:clear_c} new:${side}_clear_n \
      ${side}_result0_n inv {A tap:bit0} new:${side}_result0_n \
      ${side}_zero inv {A tap:not_zero} new:${side}_zero \
      ${side}_result0 oai21 [list A1 new:${side}_clear_n A2 new:${side}_zero B new:${side}_result0_n] \
        new:${side}_result0]
  }
  return [concat $underflow [list ${side}_result7 nor2 [list A tap:not_sign B new:${side}_zero] new:${side}_result7]]
}
set patch [dict create \
  north [finalizer_patch north [dict get $forms north]] \
  south [finalizer_patch south [dict get $forms south]] \
  ring [list \
    ring_low nand2 {A tap:not_address1 B tap:not_address0} new:ring_low \
    ring_register4 nor2 {A new:ring_low B tap:not_address2} new:ring_register4 \
    ring_byte0_n aoi21 {A1 new:ring_register4 A2 tap:read_hit B tap:byte0} new:ring_byte0_n \
    ring_byte0 inv {A new:ring_byte0_n} new:ring_byte0 \
    ring_revision_n nand2 {A new:ring_register4 B tap:read_hit} new:ring_revision_n \
    ring_byte1_n inv {A tap:byte1} new:ring_byte1_n \
    ring_byte1 oai21 {A1 new:ring_byte1_n A2 tie B new:ring_revision_n} new:ring_byte1]]
set new_sinks [dict create \
  north [list "north_result\[0\]_reg" new:north_result0 "north_result\[7\]_reg" new:north_result7] \
  south [list "south_result\[0\]_reg" new:south_result0 "south_result\[7\]_reg" new:south_result7] \
  ring [list [dict get $taps ring register0] new:ring_byte0 [dict get $taps ring register1] new:ring_byte1]]

# Spares by query
# A cluster is the set spare_REGION_INDEX_*: gates named by kind, a tie-low
# cell and its net. Each gate of a region's patch takes the free spare of
# its kind in that region's clusters that lies nearest to the cells it
# connects: the drivers of its tapped nets, the gates already chosen, and
# the register that its output drives.
proc spare_kind {inst} {
  if {[regexp {^spare_[a-z]+_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
    return [expr {[string match inv* $kind] ? "inv" : $kind}]
  }
  return ""
}

proc spare_pin {pin_map pin} {
  return [expr {[dict exists $pin_map $pin] ? [dict get $pin_map $pin] : $pin}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clusters [dict create]
foreach inst [[block] getInsts] {
  if {[regexp {^spare_([a-z]+_\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}

set used {}
set changed_nets {}
# Pins that a net gains, as {instance pin} pairs, and the nets that lose one
set gained [dict create]
set lost {}

proc mark_changed {net} {
  global changed_nets
  if {$net ni $changed_nets} {
    lappend changed_nets $net
  }
}

proc mark_gained {net iterm} {
  global gained
  mark_changed $net
  dict lappend gained $net [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc mark_lost {net} {
  global lost
  mark_changed $net
  if {$net ni $lost} {
    lappend lost $net
  }
}

# Routing layers of a net's wire
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend layers [[[$decoder getVia] getTopLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_PATH} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# An XNOR2 with B left on the tie net serves as an inverter, and an OAI21
# with A2 or an AOI21 with B on the tie net as a NAND2. Each is counted 5 um
# farther than the gate itself, because it is slower. Stand-ins map the
# patch's pins to their own.
set stand_ins [dict create \
  inv {xnor2 {A A}} \
  nand2 {oai21 {A A1 B B} aoi21 {A A1 B A2}}]
# Regions whose clusters each patch may use. The finalizers' own clusters
# lie 34 um and more from their output stages, and the skew and column
# clusters between the two stages lie within 18 um.
set neighbours [dict create south {south north skew columns} north {north south skew columns} ring {ring}]
# The gates of bit 0's path from the finalizer's own bit 0 to its register
# take their spares first, in both finalizers, since that path has the least
# slack. A gate's other anchors are gates already placed that it drives.
set gates {}
foreach region {north south ring} {
  foreach {name kind pins output} [dict get $patch $region] {
    if {[regexp {_result0(_n)?$} $name]} {
      lappend gates [list $region $name $kind $pins $output]
    }
  }
}
foreach region {north south ring} {
  foreach {name kind pins output} [dict get $patch $region] {
    if {![regexp {_result0(_n)?$} $name]} {
      lappend gates [list $region $name $kind $pins $output]
    }
  }
}

# Every new net exists before the first gate, since a gate placed early
# may read the output of one placed later
set nets [dict create]
set placed [dict create]
foreach gate $gates {
  set output [lindex $gate 4]
  set net_name revision3_[string range $output 4 end]
  set net [odb::dbNet_create [block] $net_name]
  if {$net eq "NULL"} {
    error "revision3: net $net_name exists"
  }
  dict set nets [string range $output 4 end] $net
}
foreach gate $gates {
  lassign $gate region name kind pins output
  set free {}
  dict for {cluster cells} $clusters {
    if {[regsub {_\d+$} $cluster ""] in [dict get $neighbours $region]} {
      foreach inst $cells {
        if {[spare_kind $inst] ne "" && $inst ni $used} {
          lappend free $inst
        }
      }
    }
  }
  set free [lsort -command compare_names $free]
  set anchors {}
  foreach {pin signal} $pins {
    if {[string match tap:* $signal]} {
      lappend anchors [centre [[driver_of [dict get $taps $region [string range $signal 4 end]]] getInst]]
    } elseif {[string match new:* $signal] && [dict exists $placed [string range $signal 4 end]]} {
      lappend anchors [centre [dict get $placed [string range $signal 4 end]]]
    }
  }
  foreach {other_name other_kind other_pins other_output} [dict get $patch $region] {
    if {[dict exists $placed [string range $other_output 4 end]] && $output in [dict values $other_pins]} {
      lappend anchors [centre [dict get $placed [string range $other_output 4 end]]]
    }
  }
  foreach {register sink_output} [dict get $new_sinks $region] {
    if {$sink_output eq $output} {
      lappend anchors [centre [inst_named $register]]
    }
  }
  set x [expr {([tcl::mathop::+ {*}[lmap anchor $anchors {lindex $anchor 0}]]) / [llength $anchors]}]
  set y [expr {([tcl::mathop::+ {*}[lmap anchor $anchors {lindex $anchor 1}]]) / [llength $anchors]}]
  set spare ""
  set best 0
  foreach inst $free {
    set penalty 0
    set candidates [expr {[dict exists $stand_ins $kind] ? [dict get $stand_ins $kind] : {}}]
    if {[dict exists $candidates [spare_kind $inst]]} {
      set penalty [database_units 5]
    } elseif {[spare_kind $inst] ne $kind} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y) + $penalty}]
    if {$spare eq "" || $distance < $best} {
      set spare $inst
      set best $distance
    }
  }
  if {$spare eq ""} {
    error "revision3: no free $kind spare in region $region for $name"
  }
  set pin_map {}
  if {[spare_kind $spare] ne $kind} {
    set pin_map [dict get $stand_ins $kind [spare_kind $spare]]
  }
  set free [lsearch -all -inline -not -exact $free $spare]
  lappend used $spare
  regexp {^spare_([a-z]+_\d+)_} [$spare getName] -> cluster

  # The cluster's tie net loses the inputs that the patch takes
  set tie_net [[block] findNet spare_${cluster}_tie]
  if {$tie_net eq "NULL"} {
    error "revision3: cluster $cluster has no tie net"
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
      error "revision3: [$spare getName]/[[$iterm getMTerm] getName] is not on the tie net"
    }
  }

  # Spares and their tie nets are dont_touch. Whether odb still lets a
  # spare's pin change net is tried once and noted; the spare and its tie
  # net are then released for the edit and held again after.
  if {![info exists ::dont_touch_tried]} {
    set ::dont_touch_tried 1
    set iterm [$spare findITerm [spare_pin $pin_map [lindex $pins 0]]]
    if {[catch {$iterm disconnect} message]} {
      note "odb refuses to disconnect a pin of dont_touch [$spare getName]: [string trim $message]"
    } else {
      note "odb disconnects a pin of dont_touch [$spare getName] without complaint"
      $iterm connect $tie_net
    }
  }
  $spare setDoNotTouch 0
  $tie_net setDoNotTouch 0
  mark_lost $tie_net

  foreach {pin signal} $pins {
    if {$signal eq "tie"} {
      continue
    }
    if {[string match tap:* $signal]} {
      set net [dict get $taps $region [string range $signal 4 end]]
    } else {
      set net [dict get $nets [string range $signal 4 end]]
    }
    set iterm [$spare findITerm [spare_pin $pin_map $pin]]
    $iterm disconnect
    $iterm connect $net
    mark_gained $net $iterm
  }
  set net [dict get $nets [string range $output 4 end]]
  dict set placed [string range $output 4 end] $spare
  [$spare findITerm Y] connect $net
  mark_changed $net
  $spare setDoNotTouch 1
  $tie_net setDoNotTouch 1
  lassign [centre $spare] sx sy
  note [format "%-6s %-18s %-26s %-18s (%.2f, %.2f) %5.1f um from its anchor  %s" $region $name [$spare getName] \
    [master_of $spare] [microns $sx] [microns $sy] [microns $best] \
    [join [lmap {pin signal} $pins {string cat $pin "=" [expr {$signal eq "tie" ? "tie" : [string range $signal 4 end]}]}] " "]]
}

# The registers' D pins move to the patch's outputs
foreach region {north south ring} {
  foreach {register output} [dict get $new_sinks $region] {
    set iterm [[inst_named $register] findITerm D]
    mark_lost [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets [string range $output 4 end]]
    note "$region $register/D now on [[$iterm getNet] getName]"
  }
}

# Wires of the changed nets. A net whose wire reaches above M4 keeps it
# when it only gains pins; if it also loses one, its wire would have to
# change above M4, and the stage stops.
set removed 0
set kept {}
foreach net $changed_nets {
  set above [lmap layer [wire_layers $net] {expr {$layer in {M1 M2 M3 M4} ? [continue] : $layer}}]
  if {[llength $above]} {
    if {$net in $lost || ![dict exists $gained $net]} {
      error "revision3: [$net getName] loses a pin and its wire reaches [join $above {, }]"
    }
    lappend kept $net
    note "[$net getName] keeps its wire, which reaches [join $above {, }]; its new pins\
      [join [lmap pin [dict get $gained $net] {join $pin /}] {, }] are joined by a stub"
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
  $net clearGuides
}
note "[llength $used] spare cells used, [llength $changed_nets] nets changed, $removed wires removed,\
  [llength $kept] kept"

set channel [open $report_dir/revision3_patch.txt w]
puts $channel [join $report "\n"]
close $channel
set channel [open $build_dir/changed_nets.txt w]
puts $channel [join [lsort [lmap net $changed_nets {$net getName}]] "\n"]
close $channel
# Kept nets: "NET INSTANCE PIN ...", the pins that the stub joins
set channel [open $build_dir/kept_nets.txt w]
foreach net $kept {
  puts $channel [join [concat [list [$net getName]] {*}[dict get $gained $net]]]
}
close $channel

write_db $build_dir/edit.odb
write_def $build_dir/edit.def

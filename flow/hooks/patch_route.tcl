# Routes only the nets in PATCH_NETS on a routed database.
#
# detailed_route moves neighbours and clock trunks on a routed database, and
# wire type FIXED or dont_touch does not stop it. Every other signal net is
# therefore made special for the run, with a copy of its shapes as special
# wires, which both routers take as fixed. The copies are removed before the
# database is written. scripts/compare_wires.py checks the result.

set start [clock milliseconds]
set layers [expr { [info exists ::env(PATCH_LAYERS)] ? $::env(PATCH_LAYERS) : "Metal2-Metal5" }]
set antenna_layers [expr { [info exists ::env(PATCH_ANTENNA_LAYERS)] ? $::env(PATCH_ANTENNA_LAYERS) : "Metal3-Metal5" }]
set ::route_args [expr { [info exists ::env(PATCH_ROUTE_ARGS)] ? $::env(PATCH_ROUTE_ARGS) : "" }]
set output_root [file rootname $::env(PATCH_OUTPUT)]
file mkdir [file dirname $::env(PATCH_OUTPUT)]

# Database
# The input is a database read from the archived DEF, which holds no access
# points, so the detailed router finds them again for the cells it routes to.
read_db $::env(PATCH_INPUT)
set block [ord::get_db_block]

# Nets to route
set stream [open $::env(PATCH_NETS)]
set lines [split [read $stream] \n]
close $stream
set patch_nets {}
foreach line $lines {
  set name [string trim $line]
  if { $name == "" || [string index $name 0] == "#" } {
    continue
  }
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 980 "PATCH_NETS names $name, which is not in the database"
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    utl::error FLW 981 "PATCH_NETS names the special net $name"
  }
  lappend patch_nets $net
}
set patch_nets [lsort -unique $patch_nets]
if { [llength $patch_nets] == 0 } {
  utl::error FLW 982 "PATCH_NETS lists no net"
}
utl::report "Patch route: [llength $patch_nets] nets to route, layers $layers"

# Holding a net
# The path iterator gives every segment with its extensions and every via,
# but skips the router's patches (RECT). Those are taken from the decoder
# (layer and point) and from the raw wire data (offsets).
# Rectangles are marked COREWIRE. The router reads a special rectangle
# without a shape type as a path and extends it by half its width at both
# ends, which gave false spacing violations next to held wires.
# The iterators are made once, because SWIG names each object after its
# address, and deleting and making them again for every net corrupted the
# heap.
set ::wire_paths [odb::dbWirePathItr]
set ::wire_path [odb::dbWirePath]
set ::wire_path_shape [odb::dbWirePathShape]
set ::wire_decoder [odb::dbWireDecoder]

proc ::hold_net { net } {
  set swire [odb::dbSWire_create $net ROUTED]
  $net setSpecial
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $swire
  }

  set paths $::wire_paths
  set path $::wire_path
  set path_shape $::wire_path_shape
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
    }
  }

  set rect_entries {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    if { ([$wire getOpcode $index] & 31) == 14 } {
      lappend rect_entries $index
    }
  }
  if { [llength $rect_entries] == 0 } {
    return $swire
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set point {0 0}
  set rect 0
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_POINT } {
      set point [$decoder getPoint]
    } elseif { $opcode == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif { $opcode == $odb::dbWireDecoder_RECT } {
      set entry [lindex $rect_entries $rect]
      lassign $point x y
      set offsets {}
      foreach step {0 1 2 3} {
        lappend offsets [$wire getData [expr { $entry + $step }]]
      }
      lassign $offsets x1 y1 x2 y2
      odb::dbSBox_create $swire [$decoder getLayer] [expr { $x + $x1 }] [expr { $y + $y1 }] \
        [expr { $x + $x2 }] [expr { $y + $y2 }] COREWIRE
      incr rect
    }
  }
  if { $rect != [llength $rect_entries] } {
    utl::error FLW 983 "Net [$net getName]: $rect of [llength $rect_entries] patches decoded"
  }
  return $swire
}

# The router reads the guides of every net and stops on those of a special
# net (DRT-0218), and it deletes the wires of special nets. Held nets
# therefore give up their guides for the run and get them back afterwards,
# and their wires are detached meanwhile and attached again unchanged.
proc ::hold_nets { block routed } {
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]] } {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    set swire [::hold_net $net]
    set wire [$net getWire]
    if { $wire != "NULL" } {
      $wire detach
    }
    lappend held [list $net $swire $guides $wire]
  }
  return $held
}

proc ::release_nets { held } {
  foreach entry $held {
    lassign $entry net swire guides wire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    if { $wire != "NULL" } {
      $wire attach $net
    }
    foreach entry $guides {
      lassign $entry layer via_layer x1 y1 x2 y2 congested connected jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsConnectedToTerm $connected
      $guide setIsJumper $jumper
    }
  }
}

proc ::route_nets { block nets layers drc_report } {
  set routed [dict create]
  foreach net $nets {
    dict set routed [$net getName] 1
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set held [::hold_nets $block $routed]
  utl::report "Patch route: [llength $held] nets held, [dict size $routed] to route on $layers"

  set_routing_layers -signal $layers
  global_route -verbose
  # Access points stay those of the routed database: pin access on held
  # nets' pins ends in DRT-0300 or a crash while they are written back.
  detailed_route -output_drc $drc_report -verbose 1 {*}$::route_args
  ::release_nets $held
}

proc ::drc_count { report } {
  if { ![file exists $report] } {
    utl::error FLW 986 "detailed_route wrote no report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Antenna check of the routed nets, one report for all
proc ::antenna_nets { nets report } {
  set violating {}
  set stream [open $report w]
  foreach net $nets {
    set net_report $report.[$net getId]
    if { [check_antennas -net [$net getName] -report_file $net_report] > 0 } {
      lappend violating $net
    }
    if { [file exists $net_report] } {
      set part [open $net_report]
      puts -nonewline $stream [read $part]
      close $part
      file delete $net_report
    }
  }
  close $stream
  return $violating
}

# Route
set drc_report ${output_root}_drc.rpt
file delete -force $drc_report
::route_nets $block $patch_nets $layers $drc_report
set violations [::drc_count $drc_report]

# Antennas
# No diode can be added in a metal-only patch, so a net over the ratio is
# routed once more with its long spans lifted to the upper layers.
set antenna_report ${output_root}_antenna.rpt
set violating [::antenna_nets $patch_nets $antenna_report]
utl::report "Patch route: [llength $violating] routed nets over the antenna ratio"
if { [llength $violating] > 0 && $violations == 0 } {
  foreach net $violating {
    utl::report "Patch route: antenna violation on [$net getName], routed again on $antenna_layers"
  }
  set retry_report ${output_root}_drc_antenna.rpt
  file delete -force $retry_report
  ::route_nets $block $violating $antenna_layers $retry_report
  set violations [::drc_count $retry_report]
  set violating [::antenna_nets $patch_nets $antenna_report]
  utl::report "Patch route: [llength $violating] routed nets over the antenna ratio after the second route"
}

# Result
set unrouted {}
foreach net $patch_nets {
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unrouted [$net getName]
  }
}
write_db $::env(PATCH_OUTPUT)

set peak_mb 0
set status [open /proc/self/status]
foreach line [split [read $status] \n] {
  if { [regexp {^VmHWM:\s+(\d+)} $line -> kb] } {
    set peak_mb [expr { $kb / 1024 }]
  }
}
close $status
utl::report [format "Patch route: %d nets in %.1f s, peak memory %d MB, %d DRC violations, %d antenna nets, %d unrouted" \
  [llength $patch_nets] [expr { ([clock milliseconds] - $start) / 1000.0 }] $peak_mb $violations \
  [llength $violating] [llength $unrouted]]
if { $violations > 0 || [llength $unrouted] > 0 } {
  utl::error FLW 984 "Patch route left $violations DRC violations and [llength $unrouted] unrouted nets: $unrouted"
}
if { [llength $violating] > 0 } {
  utl::warn FLW 985 "Antenna violations left on [lmap net $violating { $net getName }]"
}

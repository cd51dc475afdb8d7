# Metal-only patch routing: only the nets in PATCH_NETS are routed again.
#
# detailed_route moves neighbours and clock trunks on a routed database, and
# neither wire type FIXED nor dont_touch stops it. Every other signal net is
# therefore made special for the run, with a copy of its shapes as special
# wires, which the global and detailed router take as fixed obstacles. The
# copies go again before the database is written, and the nets' own wires
# are never edited. scripts/compare_wires.py proves that on the result.

set start [clock milliseconds]
set layers [expr { [info exists ::env(PATCH_LAYERS)] ? $::env(PATCH_LAYERS) : "Metal2-Metal5" }]
set antenna_layers [expr { [info exists ::env(PATCH_ANTENNA_LAYERS)] ? $::env(PATCH_ANTENNA_LAYERS) : "Metal3-Metal5" }]
set output_root [file rootname $::env(PATCH_OUTPUT)]
file mkdir [file dirname $::env(PATCH_OUTPUT)]

# Database
if { [file extension $::env(PATCH_INPUT)] == ".def" } {
  foreach lef $::env(PATCH_LEFS) {
    read_lef $lef
  }
  read_def $::env(PATCH_INPUT)
} else {
  read_db $::env(PATCH_INPUT)
}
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
    utl::error FLW 960 "PATCH_NETS names $name, which is not in the database"
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    utl::error FLW 961 "PATCH_NETS names the special net $name"
  }
  lappend patch_nets $net
}
set patch_nets [lsort -unique $patch_nets]
if { [llength $patch_nets] == 0 } {
  utl::error FLW 962 "PATCH_NETS lists no net"
}
utl::report "Patch route: [llength $patch_nets] nets to route, layers $layers"

# Holding a net
# The path iterator gives every segment with its extensions and every via,
# but passes over the router's patches (RECT), so those come from the
# decoder, which gives their layer and point, and from the raw wire data,
# which gives their offsets.
proc ::hold_net { net } {
  set swire [odb::dbSWire_create $net ROUTED]
  $net setSpecial
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $swire
  }

  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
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
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  set rect_entries {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    if { ([$wire getOpcode $index] & 31) == 14 } {
      lappend rect_entries $index
    }
  }
  if { [llength $rect_entries] == 0 } {
    return $swire
  }
  set decoder [odb::dbWireDecoder]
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
        [expr { $x + $x2 }] [expr { $y + $y2 }] NONE
      incr rect
    }
  }
  odb::delete_dbWireDecoder $decoder
  if { $rect != [llength $rect_entries] } {
    utl::error FLW 963 "Net [$net getName]: $rect of [llength $rect_entries] patches decoded"
  }
  return $swire
}

proc ::hold_nets { block routed } {
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]] } {
      continue
    }
    lappend held [list $net [::hold_net $net]]
  }
  return $held
}

proc ::release_nets { held } {
  foreach entry $held {
    lassign $entry net swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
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

  lassign [split $layers -] bottom top
  set_routing_layers -signal $layers
  global_route -verbose
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top \
    -output_drc $drc_report -verbose 1
  ::release_nets $held
}

proc ::drc_count { report } {
  if { ![file exists $report] } {
    return 0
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
set_thread_count [expr { [info exists ::env(NUM_CORES)] ? min($::env(NUM_CORES), 4) : 4 }]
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
if { [llength $violating] > 0 } {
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
  utl::error FLW 964 "Patch route left $violations DRC violations and [llength $unrouted] unrouted nets: $unrouted"
}
if { [llength $violating] > 0 } {
  utl::warn FLW 965 "Antenna violations left on [lmap net $violating { $net getName }]"
}

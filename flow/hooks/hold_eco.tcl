# One round of the routing ECO on the routed chip: supplies of the spare
# groups and clock skew in the first round, slew, capacitance, setup and hold
# in every round, all judged on the extraction at sign-off's RC corners. It
# reads ECO_INPUT and its extracted ECO_SPEF and writes ECO_OUTPUT, routed but
# not extracted: eco_extract.tcl extracts that copy in a process of its own,
# since extract_parasitics in this session dropped the router's minimum-area
# patches from the database written after it (8,428 Metal2 violations in run
# 10).
#
# Cells that stood before are locked while the new and resized ones are
# legalized, and only nets whose pins changed or moved lose their wires.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set round $::env(ECO_ROUND)
set reports $::env(ECO_REPORTS)
file mkdir [file dirname $::env(ECO_OUTPUT)] $reports

# Design at both corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $srams/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $srams/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] rc_corners.tcl]
source [file join [file dirname [info script]] eco_sizing.tcl]
set_propagated_clock [all_clocks]
read_spef_corners $::env(ECO_SPEF)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

proc ::eco_report { title } {
  utl::report "$title: worst hold [format %.3f [worst_slack -min]] ns, worst setup [format %.3f [worst_slack -max]] ns"
}
::eco_report "ECO round $round start"


# Plain fillers go and come back at the end; decap stays, but for the room
# that new cells need.
foreach inst [$block getInsts] {
  if { [string match "sg13g2_fill_*" [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}

# State before the edits: pins of each net, place, master and placement
# status of each cell
set net_pins [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set net_pins [$net getName] [llength [$net getITerms]]
  }
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Nets made since the start of the round
proc ::eco_new_nets { } {
  upvar #0 net_pins before
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && ![dict exists $before [$net getName]] } {
      lappend names [$net getName]
    }
  }
  return $names
}

# Antenna violations left by the route stage
# The route stage of run 13 repaired one net five times and left a clock
# gate's enable over the ratio, since each new diode went elsewhere on the
# net. A diode goes beside each pin that is still over, and the net is
# routed again with the round's own nets. The diodes come after the record of
# the cells above, so that they are legalized as new cells: placed before it,
# one was held in place over the gate in run 13.
set antenna_report $reports/eco_antennas_before_$round.log
set antennas_before [check_antennas -report_file $antenna_report]
set stream [open $antenna_report]
set antenna_lines [split [read $stream] \n]
close $stream
set antenna_pins {}
foreach line $antenna_lines {
  if { [regexp {^Net:\s+(\S+)} $line -> antenna_net] } {
    continue
  }
  if { [regexp {Pin:\s+(\S+)/(\S+)} $line -> antenna_inst antenna_term] } {
    continue
  }
  if { [string match "*VIOLATED*" $line] } {
    lappend antenna_pins [list $antenna_net $antenna_inst]
  }
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
foreach entry [lsort -unique $antenna_pins] {
  lassign $entry net_name inst_name
  set net [$block findNet $net_name]
  set inst [$block findInst $inst_name]
  if { $net == "NULL" || $inst == "NULL" } {
    utl::warn FLW 951 "Antenna violation on $net_name at $inst_name, not found in the database"
    continue
  }
  set diode_inst [odb::dbInst_create $block $diode_master "eco_antenna_left_${round}_[llength [$net getITerms]]_[$inst getId]"]
  lassign [$inst getLocation] x y
  $diode_inst setLocation $x $y
  $diode_inst setPlacementStatus PLACED
  [$diode_inst findITerm A] connect $net
}
utl::report "ECO round $round: $antennas_before antenna nets from before, [llength [lsort -unique $antenna_pins]] diodes beside their pins"

global_route -start_incremental

# global_connect passes over dont_touch instances, which left every spare
# gate and tie without supply connections in the routed database.
proc ::eco_connect { } {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "spare_*" [$inst getName]] && [$inst isDoNotTouch] } {
      lappend spares $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
}
::eco_connect

if { $round == 1 } {
  # The leaves were balanced and the slow clock edges split on placement
  # estimates, and the routed tree came out 0.1 to 0.2 ns wider, with a few
  # SRAM clock pins over their slew limit (0.65 ns at A_CLK of a capture SRAM,
  # typical corner, run 12). Both run again on the extracted tree. The nets
  # they make get wire loads, so that the padding and the hold step below see
  # the new buffers' wires: without them, the skew after run 12's ECO rose to
  # 0.747 ns and hold at a capture SRAM missed by 0.12 ns.
  source [file join [file dirname [info script]] clock_slew.tcl]
  ::load_new_nets [::eco_new_nets]
  source [file join [file dirname [info script]] clock_balance.tcl]
  ::load_new_nets [::eco_new_nets]
  if { [info exists ::env(CLOCK_SRAM_PINS)] } {
    source [file join [file dirname [info script]] sram_clock.tcl]
  }
}

# Electrical limits and setup by sizing on the extraction, ahead of hold,
# whose delay cells follow each endpoint's setup slack
set electrical [::size_electrical 4]
set setup [::size_setup $::env(ECO_SETUP_TARGET_NS) 8]
utl::report "ECO round $round: $electrical cells sized for slew and capacitance, $setup for setup"

# Hold
# A delay cell goes in front of each endpoint that misses hold, up to four
# deep, as long as the endpoint keeps its setup slack; where that is short,
# the smallest buffer goes in instead. The resizer's own hold repair
# legalized the whole chip after every buffer here and could not finish. Hold
# is judged on the extraction of the database that the round reads, since on
# placement estimates a trial on run 10's database saw +0.060 ns where its
# extraction gave -0.085 ns. Each new net is a few microns long.
set delay_master $::env(HOLD_ECO_CELL)
set target $::env(HOLD_ECO_MARGIN_NS)
set inserted 0
foreach pass {1 2 3 4} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    lappend endpoints [get_full_name [[$path_end path] pin]]
  }
  set added 0
  foreach endpoint [lsort -unique $endpoints] {
    set pin [get_pins $endpoint]
    set setup [get_property $pin slack_max]
    if { $setup >= $::env(HOLD_ECO_SETUP_NS) } {
      set master $delay_master
    } elseif { $setup >= $::env(HOLD_ECO_SMALL_SETUP_NS) } {
      set master $::env(HOLD_ECO_SMALL_CELL)
    } else {
      continue
    }
    insert_buffer -buffer_cell $master -load_pins [list $pin] -buffer_name hold_eco_${round}_$inserted \
      -net_name hold_eco_${round}_${inserted}_net
    incr inserted
    incr added
  }
  if { $added == 0 } {
    break
  }
  ::load_new_nets [::eco_new_nets]
}
utl::report "ECO round $round: $inserted delay cells"
report_checks -path_delay min -format end -group_path_count 10 -slack_max $target

# The delay cells load the nets in front of them: in the trial on run 12 a
# register then drove 314 fF and two SRAM data pins saw 0.62 ns edges.
set electrical [::size_electrical 2]
utl::report "ECO round $round: $electrical cells sized after the delay cells"

::eco_report "ECO round $round edited"

# Diodes on long changed nets
# Routed after everything else, the ECO's long nets broke the antenna rule on
# 32 of 159 nets in a trial on run 10's database, and each repair costs
# another detailed route of the chip. Every input on a long net that will be
# routed again, because its pins changed or one of its cells is new or was
# sized, gets a diode beside it now. Counting only nets with new pins left 19
# violations after the sizing step in a trial on run 12's database.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_length [ord::microns_to_dbu $::env(ECO_DIODE_LENGTH_UM)]
set diodes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set changed [expr { ![dict exists $net_pins [$net getName]]
                      || [dict get $net_pins [$net getName]] != [llength [$net getITerms]] }]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if { ![dict exists $cells $name] || [lindex [dict get $cells $name] 1] != [[[$iterm getInst] getMaster] getName] } {
      set changed 1
      break
    }
  }
  if { !$changed } {
    continue
  }
  set box [$net getTermBBox]
  if { [$box dx] + [$box dy] < $diode_length } {
    continue
  }
  # SRAM inputs have their diodes from before global routing. A diode here
  # would start at the SRAM's origin: in run 13 one on u_bank0's A_DIN[15]
  # was legalized 400 um from the pin, and its wire gave the pin a 1.4 ns edge.
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] || [$master getName] == "sg13g2_antennanp" || [$master isBlock] || [$master isPad] } {
      continue
    }
    set inst [odb::dbInst_create $block $diode "eco_antenna_${round}_$diodes"]
    lassign [[$iterm getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
  }
}
global_connect
utl::report "ECO round $round: $diodes diodes on long changed nets"

# Room for the new cells
# Decap fills the free rows, so in run 13 the legalizer found room for the
# new cells only far away: 160 of 269 buffers and delay cells landed more
# than 50 um from their loads, one delay cell 950 um, and hold went from
# +0.100 ns in the edit step to -0.499 ns on the routed round. Decap cells
# within ECO_ROOM_UM of a new or resized cell give way, and the plain fillers
# take what is left over.
set room [ord::microns_to_dbu $::env(ECO_ROOM_UM)]
set wanted [dict create]
set spots [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst isFixed] || ([dict exists $cells $name] && [lindex [dict get $cells $name] 1] == [[$inst getMaster] getName]) } {
    continue
  }
  lassign [$inst getLocation] x y
  dict set wanted $name [list $x $y]
  dict lappend spots "[expr { $x / $room }] [expr { $y / $room }]" [list $x $y]
}
set cleared 0
set cleared_pf 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match "sg13g2_decap_*" $master_name] } {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr { $x / $room }]
  set row [expr { $y / $room }]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr { $column + $dx }] [expr { $row + $dy }]"
      if { ![dict exists $spots $key] } {
        continue
      }
      foreach spot [dict get $spots $key] {
        lassign $spot spot_x spot_y
        if { abs($spot_x - $x) <= $room && abs($spot_y - $y) <= $room } {
          set near 1
          break
        }
      }
    }
  }
  if { $near } {
    set cleared_pf [expr { $cleared_pf + ($master_name == "sg13g2_decap_8" ? 0.034 : 0.017) }]
    odb::dbInst_destroy $inst
    incr cleared
  }
}
utl::report [format "ECO round %d: %d decap cells (%.1f pF) cleared around %d new or resized cells" \
  $round $cleared $cleared_pf [dict size $wanted]]

# Legalize the new and resized cells with all others locked, then take the
# wires off every net whose pins changed or moved.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name] } {
    continue
  }
  lassign [dict get $cells $name] location master status
  if { $master == [[$inst getMaster] getName] && ![$inst isFixed] } {
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst $status]
  }
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
set displaced [dict create]
set farthest [dict create]
dict for {name spot} $wanted {
  set inst [$block findInst $name]
  set kind [lindex [split [[$inst getMaster] getName] _] 1]
  lassign $spot x y
  lassign [$inst getLocation] legal_x legal_y
  set distance [ord::dbu_to_microns [expr { abs($legal_x - $x) + abs($legal_y - $y) }]]
  if { ![dict exists $farthest $kind] } {
    dict set farthest $kind 0.0
    dict set displaced $kind 0
  }
  dict set farthest $kind [expr { max([dict get $farthest $kind], $distance) }]
  if { $distance > 20.0 } {
    dict incr displaced $kind
  }
}
dict for {kind count} $displaced {
  utl::report [format "ECO round %d legalization: %d %s cells moved over 20 um, farthest %.1f um" \
    $round $count $kind [dict get $farthest $kind]]
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells $name] && [lindex [dict get $cells $name] 0] != [$inst getLocation] } {
    incr moved
  }
}
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set changed [expr { ![dict exists $net_pins [$net getName]]
                      || [dict get $net_pins [$net getName]] != [llength [$net getITerms]] }]
  if { !$changed } {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if { ![dict exists $cells $name]
           || [lindex [dict get $cells $name] 0] != [[$iterm getInst] getLocation]
           || [lindex [dict get $cells $name] 1] != [[[$iterm getInst] getMaster] getName] } {
        set changed 1
        break
      }
    }
  }
  if { $changed } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::report "ECO round $round placement: $moved cells of before moved, $rerouted nets to route again"
global_route -end_incremental

# Detailed routing, then antenna repair, at most three times
# Each repair routes the chip again (16 minutes on run 12), so the repair
# stops once a pass makes no progress. It also runs on nets that failed
# before the round: stopping at the count from before left net _25440_ over
# the ratio through every round of runs 24 and 25, since its diode beside
# the pin was legalized 70 um away and no repair followed.
detailed_route -output_drc $reports/eco_route_${round}_drc.rpt -verbose 1
set antennas [check_antennas]
for { set pass 1 } { $pass <= 3 && $antennas > 0 } { incr pass } {
  utl::report "ECO round $round: antenna repair $pass"
  global_route -start_incremental
  set standing {}
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] } {
      lappend standing [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  # The repair's diodes are legalized with every other cell held: in run 13
  # one of them overlapped a cell, which only the final placement check found,
  # after 1 h 43 min of the round.
  detailed_placement
  foreach entry $standing {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_${round}_drc.rpt -verbose 1
  set previous $antennas
  set antennas [check_antennas]
  if { $antennas >= $previous } {
    break
  }
}
utl::report "ECO round $round: $antennas antenna nets, $antennas_before before the round"
check_antennas -report_file $reports/eco_antennas_$round.log

# Fillers and supplies
filler_placement $::env(FILL_CELLS)
::eco_connect
check_placement -verbose -report_file_name $reports/eco_placement_$round.rpt
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc

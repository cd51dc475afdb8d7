# Last antenna pass on the ECO's best database
# OpenROAD's antenna check leaves out the Metal1 of the gate's own pin, which
# the kit's deck counts. A net just under the cumulative ratio in the flow can
# therefore be just over it in the GDS: in run 29 the flow read 199.67 at a
# buffer input of access_data[25] and the deck 200.39, with no diode until
# Metal5. Every gate within ANTENNA_FINAL_MARGIN percent of a limit gets a
# diode beside it here, and only the nets that change are routed again.

set block_reports $::env(ECO_REPORTS)
file mkdir $block_reports [file dirname $::env(ANTENNA_OUTPUT)]
read_db $::env(ANTENNA_INPUT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [string match "sg13g2_fill_*" [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}

# Diodes, in at most three passes
# The flow's own check gives every pin's ratios with -verbose, and a diode
# goes beside each gate whose ratio is within the margin of its limit. The
# largest Metal1 pin of an input in the library (SET_B of sdfbbp_1) adds 5.3
# to the ratio, so a margin of 5% (a ratio of 190) covers it. Decap fills the
# free rows, so decap within ANTENNA_ROOM_UM of a new diode gives way.
# Otherwise the legalizer moves the diode away from its gate, where it no
# longer protects the lower metals.
set room [ord::microns_to_dbu $::env(ANTENNA_ROOM_UM)]
set share [expr { 1.0 - $::env(ANTENNA_FINAL_MARGIN) / 100.0 }]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
for { set pass 1 } { 1 } { incr pass } {
  set report $block_reports/antenna_final_ratios_$pass.log
  check_antennas -verbose -report_file $report
  # awk reads the 170 MB report in seconds, where a Tcl loop took minutes
  set selected [exec awk -v share=$share {
    /^Net:/ { net = $2 }
    /Pin:/ { pin = $2; sub(/\/[^\/]*$/, "", pin) }
    /area ratio:/ { ratio = $NF }
    /Required ratio:.*\((Gate|Cumulative) area\)/ { if ($3 > 0 && ratio > share * $3) print net, pin, ratio, $3 }
  } $report]
  set pins [dict create]
  foreach line [split $selected \n] {
    if { [scan $line {%s %s %f %f} net_name inst_name ratio limit] == 4 } {
      dict set pins [list $net_name $inst_name] [list $ratio $limit]
    }
  }
  file delete $report
  if { [dict size $pins] == 0 || $pass > 3 } {
    utl::report "Final antenna pass: [dict size $pins] gates within the margin after [expr { $pass - 1 }] passes"
    break
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] } {
      $inst setPlacementStatus LOCKED
    }
  }
  set diodes {}
  dict for {key figures} $pins {
    lassign $key net_name inst_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if { $net == "NULL" || $inst == "NULL" } {
      utl::error FLW 952 "Antenna ratio of $net_name at $inst_name: not found in the database"
    }
    utl::report "Final antenna pass $pass: $net_name at $inst_name, ratio [lindex $figures 0] against [lindex $figures 1]"
    set diode [odb::dbInst_create $block $diode_master "antenna_final_${pass}_[llength $diodes]"]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes [list $diode [list $x $y]]
  }
  global_connect
  utl::report "Final antenna pass $pass: [llength $diodes] diodes at a margin of $::env(ANTENNA_FINAL_MARGIN)%"

  set cleared 0
  foreach inst [$block getInsts] {
    if { ![string match "sg13g2_decap_*" [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    foreach entry $diodes {
      lassign [lindex $entry 1] diode_x diode_y
      if { abs($diode_x - $x) <= $room && abs($diode_y - $y) <= $room } {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && ![$inst isFixed] } {
      $inst setPlacementStatus [dict get $before $name]
    }
  }

  set farthest 0.0
  set nets [dict create]
  foreach entry $diodes {
    lassign $entry inst spot
    lassign $spot x y
    lassign [$inst getLocation] legal_x legal_y
    set farthest [expr { max($farthest, [ord::dbu_to_microns [expr { abs($legal_x - $x) + abs($legal_y - $y) }]]) }]
    set net [[$inst findITerm A] getNet]
    if { $net != "NULL" && ![dict exists $nets [$net getName]] && [$net getWire] != "NULL" } {
      dict set nets [$net getName] 1
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::report [format "Final antenna pass %d: %d decap cells cleared, diodes moved at most %.1f um, %d nets to route again" \
    $pass $cleared $farthest [dict size $nets]]
  global_route -end_incremental
  detailed_route -output_drc $block_reports/antenna_final_drc_$pass.rpt -verbose 1
}
set antennas [check_antennas -report_file $block_reports/antenna_final.log]
utl::report "Final antenna pass: $antennas antenna nets after routing"

# Fillers and supplies
# global_connect passes over dont_touch instances, such as the spare cells.
filler_placement $::env(FILL_CELLS)
set spares {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend spares $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
check_placement -verbose -report_file_name $block_reports/antenna_final_placement.rpt
write_db $::env(ANTENNA_OUTPUT)

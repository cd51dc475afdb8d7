# Routing ECO on the extracted parasitics of the routed chip: supplies of the
# spare groups, clock skew, slew, capacitance and fanout, then hold. It reads
# the base variant's final database and writes the eco variant's
# 6_1_fill.odb, from which the flow makes the final reports and the GDS again.
#
# Every round changes only new and resized cells: the cells that stood before
# are locked while the new ones are legalized, and only nets whose pins
# changed or moved lose their wires. After each round the chip is routed and
# extracted again, and the next round judges the new parasitics. A first
# version moved every cell near a new one and routed 2,685 nets again; its
# new nets had no parasitics in the session, so it saw hold met where
# sign-off then found -0.768 ns.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set base $::env(BASE_RESULTS)
set eco $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $eco $reports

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
read_db $base/6_final.odb
read_sdc $base/6_1_fill.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
# Extraction after each round uses the platform's rules, as the flow's final
# report does.
define_process_corner -ext_model_index 0 X
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

proc ::eco_report { title } {
  utl::report "$title: worst hold [format %.3f [worst_slack -min]] ns, worst setup [format %.3f [worst_slack -max]] ns"
}
::eco_report "ECO start"

# Plain fillers go and come back at the end; decap stays.
foreach inst [$block getInsts] {
  if { [string match "sg13g2_fill_*" [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}

# State of the database before a round: pins of each net, place, master and
# placement status of each cell.
proc ::eco_snapshot { } {
  set block [ord::get_db_block]
  set ::eco_pins [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set ::eco_pins [$net getName] [llength [$net getITerms]]
    }
  }
  set ::eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
}

# Legalizes the new and resized cells with all others locked, then takes the
# wires off every net whose pins changed or moved.
proc ::eco_place_and_unroute { } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::eco_cells $name] } {
      continue
    }
    lassign [dict get $::eco_cells $name] location master status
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
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $::eco_cells $name] && [lindex [dict get $::eco_cells $name] 0] != [$inst getLocation] } {
      incr moved
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    set changed [expr { ![dict exists $::eco_pins [$net getName]]
                        || [dict get $::eco_pins [$net getName]] != [llength [$net getITerms]] }]
    if { !$changed } {
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if { ![dict exists $::eco_cells $name]
             || [lindex [dict get $::eco_cells $name] 0] != [[$iterm getInst] getLocation]
             || [lindex [dict get $::eco_cells $name] 1] != [[[$iterm getInst] getMaster] getName] } {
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
  utl::report "ECO placement: $moved cells of before moved, $rerouted nets to route again"
  return $rerouted
}

# Detailed routing, antenna repair until clean (at most three rounds), and a
# new extraction that the next round reads at both corners.
proc ::eco_route { round } {
  set reports $::env(ECO_REPORTS)
  detailed_route -output_drc $reports/eco_route_${round}_drc.rpt -verbose 1
  for { set pass 1 } { $pass <= 3 && [check_antennas] } { incr pass } {
    utl::report "ECO round $round: antenna repair $pass"
    global_route -start_incremental
    repair_antennas
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_route_${round}_drc.rpt -verbose 1
  }
  check_antennas -report_file $reports/eco_antennas_$round.log
  set spef $reports/eco_$round.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  ::eco_report "ECO round $round routed and extracted"
  # A database after each round, so that a later round can start from it
  write_db $::env(ECO_RESULTS)/eco_round_$round.odb
}

# Round 1: supplies, clock skew, slew, capacitance and fanout
::eco_snapshot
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

# The leaves were balanced on placement estimates, and the routed tree came
# out 0.1 to 0.2 ns wider. The same padding runs again on the extracted
# arrivals.
source [file join [file dirname [info script]] clock_balance.tcl]

# The enable of a cloned clock gate runs to every copy (4.66 ns at the slow
# corner), some SRAM inputs cross their channel, and a few of the flow's
# repair buffers drive more than eight loads.
set_max_fanout $::env(HOLD_ECO_MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(HOLD_ECO_SLEW_MARGIN) -cap_margin $::env(HOLD_ECO_SLEW_MARGIN)
::eco_report "ECO round 1 edited"
::eco_place_and_unroute
global_route -end_incremental
::eco_route 1

# Hold rounds
# A delay cell goes in front of each endpoint that misses hold, up to four
# deep, as long as the endpoint keeps its setup slack. The resizer's own hold
# repair legalized the whole chip after every buffer here and could not
# finish. A new net has no parasitics until it is routed, so each round is
# routed and extracted before the next one judges it.
set delay_master $::env(HOLD_ECO_CELL)
set target $::env(HOLD_ECO_MARGIN_NS)
set ::hold_inserted 0
for { set round 2 } { $round < 2 + $::env(HOLD_ECO_ROUNDS) } { incr round } {
  ::eco_snapshot
  global_route -start_incremental
  set before $::hold_inserted
  foreach pass {1 2 3 4} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
      lappend endpoints [get_full_name [[$path_end path] pin]]
    }
    set added 0
    foreach endpoint [lsort -unique $endpoints] {
      set pin [get_pins $endpoint]
      if { [get_property $pin slack_max] < $::env(HOLD_ECO_SETUP_NS) } {
        continue
      }
      insert_buffer -buffer_cell $delay_master -load_pins [list $pin] -buffer_name hold_eco_$::hold_inserted \
        -net_name hold_eco_${::hold_inserted}_net
      incr ::hold_inserted
      incr added
    }
    if { $added == 0 } {
      break
    }
  }
  utl::report "ECO round $round: [expr { $::hold_inserted - $before }] delay cells"
  if { $::hold_inserted == $before } {
    global_route -end_incremental
    break
  }
  ::eco_place_and_unroute
  global_route -end_incremental
  ::eco_route $round
}

# Fillers and supplies
filler_placement $::env(FILL_CELLS)
::eco_connect
check_placement
::eco_report "ECO end"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

write_db $eco/6_1_fill.odb
write_sdc -no_timestamp $eco/6_1_fill.sdc

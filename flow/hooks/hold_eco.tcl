# Clock skew, slew and hold repair on the extracted parasitics of the routed
# chip, as a round of routing ECO. It reads the base variant's final database
# and writes the eco variant's 6_1_fill.odb, from which the flow makes the
# final reports and the GDS again.

# The sample tree reaches the port-A clock pins of the capture SRAMs around
# the SRAMs themselves, which the placement estimates do not see. After
# extraction their port-A inputs missed hold by up to 0.56 ns at the fast
# corner.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set base $::env(BASE_RESULTS)
set eco $::env(ECO_RESULTS)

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
report_worst_slack -min
report_worst_slack -max

# Nets and places before the repair
set block [ord::get_db_block]
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [llength [$net getITerms]]
  }
}

# Plain fillers go and come back afterwards; decap stays.
foreach inst [$block getInsts] {
  if { [string match "sg13g2_fill_*" [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}

# Clock skew
# The leaves were balanced on placement estimates, and the routed tree came
# out 0.1 to 0.2 ns wider. The same padding runs again on the extracted
# arrivals.
global_route -start_incremental
source [file join [file dirname [info script]] clock_balance.tcl]

# Slow edges
# The enable of a cloned clock gate runs to every copy, and some SRAM inputs
# cross their channel. Each load that sees a slow edge and lies far from its
# driver gets a buffer halfway along.
set slow_nets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    if { ([$master getType] == "BLOCK" && ![string match "*_CLK" [[$iterm getMTerm] getName]])
         || ([string match "sg13g2_*lgcp_*" [$master getName]] && [[$iterm getMTerm] getName] == "GATE") } {
      dict set slow_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
set split [ord::microns_to_dbu 100.0]
set buffered 0
dict for {name net} $slow_nets {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set box [$driver getBBox]
  set driver_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set driver_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set limit [expr { [[[$iterm getInst] getMaster] getType] == "BLOCK" ? 0.3 : 2.0 }]
    if { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $limit } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { abs($x - $driver_x) + abs($y - $driver_y) < $split } {
      continue
    }
    insert_buffer -buffer_cell $::env(HOLD_ECO_SLEW_BUFFER) -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns [expr { ($x + $driver_x) / 2 }]] [ord::dbu_to_microns [expr { ($y + $driver_y) / 2 }]]] \
      -buffer_name slew_eco_$buffered -net_name slew_eco_${buffered}_net
    incr buffered
  }
}
utl::report "Slew ECO: $buffered buffers"

# Hold
# A delay cell goes in front of each endpoint that misses hold, up to four,
# as long as the endpoint keeps its setup slack. The resizer's own hold
# repair legalized the whole chip after every buffer here and could not
# finish.
set delay_master $::env(HOLD_ECO_CELL)
set target $::env(HOLD_ECO_MARGIN_NS)
set inserted 0
foreach round {1 2 3 4} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    lappend endpoints [get_full_name [[$path_end path] pin]]
  }
  if { [llength $endpoints] == 0 } {
    break
  }
  foreach endpoint [lsort -unique $endpoints] {
    set pin [get_pins $endpoint]
    if { [get_property $pin slack_max] < $::env(HOLD_ECO_SETUP_NS) } {
      continue
    }
    insert_buffer -buffer_cell $delay_master -load_pins [list $pin] -buffer_name hold_eco_$inserted \
      -net_name hold_eco_${inserted}_net
    incr inserted
  }
}
utl::report "Hold ECO: $inserted delay cells"
report_worst_slack -min
report_worst_slack -max
detailed_placement

# Nets whose pins changed or moved lose their wires, so that they are
# routed again.
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set changed [expr { ![dict exists $pins_before [$net getName]]
                      || [dict get $pins_before [$net getName]] != [llength [$net getITerms]] }]
  if { !$changed } {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if { ![dict exists $places_before $name] || [dict get $places_before $name] != [[$iterm getInst] getLocation] } {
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
utl::report "Hold ECO: $rerouted nets to route again"
global_route -end_incremental

# Detailed routing and antennas
file mkdir $::env(ECO_REPORTS)
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
if { [check_antennas] } {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

# Fillers and supplies
# global_connect passes over dont_touch instances, which left every spare
# gate and tie without supply connections in the routed database.
filler_placement $::env(FILL_CELLS)
set spares {}
foreach inst [$block getInsts] {
  if { [string match "spare_*" [$inst getName]] && [$inst isDoNotTouch] } {
    lappend spares $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
check_placement

file mkdir $eco
write_db $eco/6_1_fill.odb
write_sdc -no_timestamp $eco/6_1_fill.sdc

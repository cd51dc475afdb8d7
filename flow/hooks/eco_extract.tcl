# Extraction of one ECO round's routed database, in a process of its own,
# and the slack and electrical misses that decide whether another round is
# needed.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set round $::env(ECO_ROUND)
set odb $::env(ECO_OUTPUT)
set spef [file rootname $odb].spef

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $srams/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $srams/${macro}_fast_1p32V_m55C.lib
}
read_db $odb
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The platform's rules at one process corner, as the flow's final report uses
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
source [file join [file dirname [info script]] rc_corners.tcl]
read_spef_corners $spef

# Slack and electrical limits
set hold [worst_slack -min]
set setup [worst_slack -max]
utl::report "ECO round $round routed and extracted: worst hold [format %.3f $hold] ns, worst setup [format %.3f $setup] ns"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $::env(ECO_REPORTS)/eco_electrical_$round.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 \
  > $::env(ECO_REPORTS)/eco_setup_$round.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 \
  > $::env(ECO_REPORTS)/eco_hold_$round.rpt

# Pins over a slew or capacitance limit, but for the output pads' PAD pins,
# which sign-off holds to their delay tables instead of their Liberty limits
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 4
set text [sta::redirect_string_end]
set over {}
foreach line [split $text \n] {
  if { ![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin != "" && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isPad] } {
    continue
  }
  lappend over $name
}
set over [lsort -unique $over]
utl::report "ECO round $round routed and extracted: [llength $over] pins over a slew or capacitance limit"
foreach name $over {
  puts "  $name"
}

set stream [open [file rootname $odb].slack w]
puts $stream "hold $hold"
puts $stream "setup $setup"
puts $stream "electrical [llength $over]"
close $stream

# Setup at the slow corner and hold at both on a flow database, with the
# flow's parasitics at sign-off's RC corners: placement estimates, global
# routing estimates from a guide file (GUIDES), or a SPEF.
# openroad -exit -no_init scripts/stage_timing.tcl, with ODB, CORE_PERIOD_NS and
# REPORT in the environment, and optionally GUIDES or SPEF, and SDC (constraints/func.sdc).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set sdc [expr { [info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc" }]

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $srams/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $srams/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. flow hooks rc_corners.tcl]
if { [info exists ::env(SPEF)] } {
  read_spef_corners $::env(SPEF)
} elseif { [info exists ::env(GUIDES)] } {
  read_guides $::env(GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $::env(REPORT)
set stream [open $report w]
puts $stream "setup [worst_slack -max] tns [total_negative_slack -max] hold [worst_slack -min]"
close $stream
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end -slack_max 0.2 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -slack_max 0.05 >> $report
report_checks -path_delay max -corner slow -group_path_count 6 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report

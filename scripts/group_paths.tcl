# Worst setup path of each group that sets the 130 MHz grade, as JSON for
# scripts/group_paths.py.
# openroad -exit -no_init scripts/group_paths.tcl, with ODB, SPEF (slow corner),
# CORE_PERIOD_NS and OUT (a folder) in the environment.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $srams/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Groups by their launch and capture registers
set groups {
  capture_read   {u_core.u_capture.u_bank*.u_macro}        {u_core.u_capture.u_bank*.read_data_b*}
  tracking_wipe  {u_core.u_tracking.wipe_copy*}            {u_core.u_tracking.slot_terms*}
  capture_select {u_core.u_capture.select_data*}           {u_core.u_search.u_wipeoff.word*}
  tracking_sums  {u_core.u_tracking.slot_sums*}            {u_core.u_tracking.dump_sums*}
  register_read  {u_core.u_host.u_register_file.read_channel*} {u_core.u_host.u_register_access.answer_data*}
}
file mkdir $::env(OUT)
foreach {name from to} $groups {
  sta::redirect_string_begin
  report_checks -path_delay max -from [get_cells $from] -to [get_cells $to] -format json
  set stream [open $::env(OUT)/$name.json w]
  puts $stream [sta::redirect_string_end]
  close $stream
}
report_worst_slack -max

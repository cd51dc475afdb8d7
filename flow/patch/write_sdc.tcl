# The flow's constraints for the patched database, as the final report reads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $srams/${macro}_slow_1p08V_125C.lib
}
read_db $::env(PATCH_RESULTS)/6_1_fill.odb
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(PATCH_RESULTS)/6_1_fill.sdc

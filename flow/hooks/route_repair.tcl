# After global routing: electrical limits, setup, hold and antennas.

# Repair after the tree works from placement estimates, and the antenna
# diodes added since load their nets further. Nets that cross an SRAM or run
# along the capture channels then break the SRAM pins' 0.38 ns slew limit.
# After each repair the new buffers are legalized and only the nets they
# touch are routed again.
# The smallest buffer is left out from here on: in run 12 repair put it on
# long nets whose routed load (up to 246 fF) it drove with 2 ns edges.
set_dont_use sg13g2_buf_1
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
source [file join [file dirname [info script]] rebuffer_chains.tcl]
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold is repaired on placement estimates. On routed parasitics the repair
# legalized the whole chip after every buffer in the full capture channels
# and made no progress in twenty minutes. The incremental router then
# crashed in legalization, so the chip is routed again from the start, which
# takes about a minute.
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt

# Long nets once more
# Hold buffers in front of the SRAMs drive nets across their channels, and
# those broke the SRAM pins' slew limits (B_BIST_ADDR[7] at 1.02 ns against
# 0.6 ns in run 10). The routed estimates of this global route judge them.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Antennas
# The flow's own antenna repair is skipped, because the repairs above fail
# on the parasitics of the nets it has changed. It runs here, after them,
# with a margin on the ratio: without one, detailed routing still found 33
# violations, and the flow's three rounds of repair after it each routed the
# chip again (55 minutes of the 2 h 03 min route stage in run 10).
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

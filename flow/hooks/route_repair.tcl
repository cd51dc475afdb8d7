# After global routing: clock slew, then slew and fanout repair, on the routed parasitics.

# Repair after the tree works from placement estimates, and the antenna
# diodes added since load their nets further. Nets that cross an SRAM or run
# along the capture channels then break the SRAM pins' 0.38 ns slew limit,
# and a few clock leaves the 150 ps limit on clock pins. The new buffers are
# legalized and only the nets they touch are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_slew.tcl]
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

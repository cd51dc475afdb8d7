# Timing repair on the built tree, setup at the slow corner and hold at both.

# Constraints again
# Port budgets count from the mean arrival at the registers once the tree is
# built, so the SDC is read again after the flag is set. The flow has unset
# SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock fanout and slew, skew, SRAM read clocks, and the slew of the padding
# buffers
source [file join [file dirname [info script]] clock_fanout.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
if { [info exists ::env(CLOCK_SRAM_PINS)] } {
  source [file join [file dirname [info script]] sram_clock.tcl]
}
source [file join [file dirname [info script]] clock_slew.tcl]
report_worst_slack -max
report_worst_slack -min

# Repair
repair_timing_helper
source [file join [file dirname [info script]] rebuffer_chains.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# After
foreach scene {slow fast} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

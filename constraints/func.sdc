# Functional mode.

# Test clocking off, muxes on their functional clocks
set_case_analysis 0 [get_ports test_mode]
# Scan enable low
set_case_analysis 0 [get_ports scan_en]
# Memory BIST off
set_case_analysis 0 [get_ports mbist_en]

source constraints/functional.sdc
source constraints/common.sdc

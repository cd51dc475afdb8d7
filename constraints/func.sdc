# Functional mode.

# Test clocking off, muxes on their functional clocks
set_case_analysis 0 [get_ports test_mode]
# Scan enable low
set_case_analysis 0 [get_ports scan_en]
# Memory BIST off
set_case_analysis 0 [get_ports mbist_en]

source constraints/functional.sdc
source constraints/common.sdc

# Scan inputs
# scan_in reaches only the scan data pins of the chains' first flops, which a
# flop selects only while scan_en is 1, and scan_en is held at 0 above. The
# paths keep the shift bound: the 40 ns cycle less the 10 ns budget.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]

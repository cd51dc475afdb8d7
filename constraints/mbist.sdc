# Memory BIST mode.

# BIST on, the sample tree switches to clk_core
set_case_analysis 1 [get_ports mbist_en]
# Test clocking off, the SPI tree stays on spi_sck
set_case_analysis 0 [get_ports test_mode]
# Scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/functional.sdc
source constraints/common.sdc

# Sample ports
# The sample domain is held in reset and clocked by clk_core, so the sample
# inputs reach clk_core registers. They keep one sample period as a bound.
set_max_delay 61.27 -ignore_clock_latency -from [get_ports {smp_i[*] smp_q[*]}] -to [get_clocks clk_core]
# Held in reset, see above
set_false_path -hold -from [get_ports {smp_i[*] smp_q[*]}] -to [get_clocks clk_core]

# Event ports
# The event output registers run on clk_core while the sample domain is in
# reset, so irq and frame_pulse keep one sample period as a bound.
set_max_delay 61.27 -ignore_clock_latency -from [get_clocks clk_core] -to [get_ports {irq frame_pulse}]
# Held in reset, see above
set_false_path -hold -from [get_clocks clk_core] -to [get_ports {irq frame_pulse}]

# Scan inputs
# scan_in reaches only the scan data pins of the chains' first flops, which a
# flop selects only while scan_en is 1, and scan_en is held at 0 above. The
# paths keep the shift bound: the 40 ns cycle less the 10 ns budget.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]

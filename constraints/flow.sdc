# Flow constraints: the functional clocks with test_mode, scan_en and mbist_en
# left free, so that repair covers the shift and BIST paths as well.

source constraints/functional.sdc
source constraints/common.sdc

# Sample ports in the test modes
# With the muxes free, clk_core also clocks the sample tree, so the sample
# inputs meet clk_core registers. That happens only in the test modes, where
# the ports keep one sample period as a bound.
set_max_delay 61.27 -ignore_clock_latency -from [get_ports {smp_i[*] smp_q[*]}] -to [get_clocks clk_core]
# Test modes only, see above
set_false_path -hold -from [get_ports {smp_i[*] smp_q[*]}] -to [get_clocks clk_core]

# Event ports in the test modes
# The event registers are on the sample tree too.
set_max_delay 61.27 -ignore_clock_latency -from [get_clocks clk_core] -to [get_ports {irq frame_pulse}]
# Test modes only, see above
set_false_path -hold -from [get_clocks clk_core] -to [get_ports {irq frame_pulse}]

# SPI ports in the test modes
# In shift the SPI tree runs on clk_core, so the SPI ports meet clk_core
# registers. They keep one SPI period as a bound.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {spi_mosi spi_cs_n}] -to [get_clocks clk_core]
# Test modes only, see above
set_false_path -hold -from [get_ports {spi_mosi spi_cs_n}] -to [get_clocks clk_core]
# MISO launched from the SPI tree on clk_core, see above
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_ports spi_miso]
# Test modes only, see above
set_false_path -hold -from [get_clocks clk_core] -to [get_ports spi_miso]

# Scan inputs in shift
# scan_in feeds only the chains' first flops, which it meets within the 40 ns
# shift cycle less its 10 ns budget, not within the functional period.
set_max_delay 30.0 -from [get_ports {scan_in[*]}]

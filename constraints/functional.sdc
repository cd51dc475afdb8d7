# Clocks, interfaces and crossings of the functional clocks, shared by func, mbist and the flow.

# Core clock
# Each level sets CORE_PERIOD_NS in its flow settings and sign-off
# configuration: 8.333 ns for linden_rbb, 7.692 ns for the 130 MHz grade.
# Every bound below that is one core period follows it.
set core_period $::env(CORE_PERIOD_NS)
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Sample clock
create_clock -name smp_clk -period 61.27 [get_ports smp_clk]
set_clock_uncertainty -setup 0.25 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# SPI clock
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
set_clock_uncertainty -setup 0.25 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# Sample interface
set_input_delay -clock smp_clk -max 25.0 [get_ports {smp_i[*] smp_q[*]}]
set_input_delay -clock smp_clk -min 0.0 [get_ports {smp_i[*] smp_q[*]}]

# SPI interface
set_input_delay -clock spi_sck -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Host events
set_output_delay -clock smp_clk -max 30.0 [get_ports {irq frame_pulse}]
set_output_delay -clock smp_clk -min 0.0 [get_ports {irq frame_pulse}]

# Scan inputs
# The tester drives them against clk_core in every mode, so the first flop of
# each chain keeps the same window whether or not it shifts.
set_input_delay -clock clk_core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 5.0 [get_ports {scan_in[*]}]

# Reset
# rst_n asserts asynchronously and is released through a synchronizer in each
# domain, so it keeps one core period as a bound and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Released through synchronizers, see above
set_false_path -hold -from [get_ports rst_n]

# Test outputs
# The BIST status and scan outputs are levels that the tester reads long after
# they settle, so they keep a bound of one sample period instead of an output delay.
set_max_delay 61.27 -to [get_ports {mbist_done mbist_fail scan_out[*]}]

# Sample to core
# Gray write pointers and a frozen level that qualifies held fields cross into
# clk_core through synchronizers, so they get one core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk_core]
# Synchronized, see above
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk_core]

# Core to sample
# Freeze, the capture reset release, the Gray read pointer and the event levels
# cross through synchronizers. The read pointer can step on consecutive core
# edges (the FIFO drains one entry a cycle during datapath_reset), so the
# bound is one period of this level's core clock: a longer one would let two
# Gray bits be in flight together.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks smp_clk]
# Synchronized, see above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks smp_clk]

# Chip select to core
# spi_cs_n reaches a clk_core synchronizer, which enables the SPI port after
# reset. Its budget of 20 ns after spi_sck is part of the path, so the bound is
# that budget plus one core period.
set_max_delay [expr { 20.0 + $core_period }] -from [get_ports spi_cs_n] -to [get_clocks clk_core]
# Synchronized, see above
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk_core]

# SPI to core
# The request and word-loaded toggles are synchronized, and the command,
# address and write data they qualify are held until the next word.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
# Synchronized, see above
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]

# Core to SPI
# The read-valid toggle is synchronized on spi_sck during the turnaround byte,
# and the read data it qualifies is held until the next request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
# Synchronized, see above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]

# Sample and SPI clocks
# No function links them; only scan-chain hops, which carry data in shift
# mode alone, where both trees run on clk_core. They keep a core period as a
# bound, which holds the hop's wiring short.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks spi_sck]
# Scan hops only, see above
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks spi_sck]
# Scan hops only, see above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks smp_clk]
# Scan hops only, see above
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks smp_clk]

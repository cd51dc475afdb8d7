# Scan shift mode: every flop shifts on clk_core at 25 MHz, as the test program in the specification runs it.

# Scan clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Pins the tester holds static
# Test clocking on, so the sample and SPI trees run on clk_core
set_case_analysis 1 [get_ports test_mode]
# Scan enable high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# Memory BIST off
set_case_analysis 0 [get_ports mbist_en]
# Reset released, so every reset pin follows rst_n in test mode
set_case_analysis 1 [get_ports rst_n]
# Sample clock held low; the test mux takes clk_core in its place
set_case_analysis 0 [get_ports smp_clk]
# SPI clock held low; the test mux takes clk_core in its place
set_case_analysis 0 [get_ports spi_sck]
# Chip select held high, which also turns off the MISO driver
set_case_analysis 1 [get_ports spi_cs_n]
# Sample bus held at zero; it reaches only functional data pins, which the scan muxes ignore
set_case_analysis 0 [get_ports {smp_i[*] smp_q[*]}]
# MOSI held at zero, as the sample bus
set_case_analysis 0 [get_ports spi_mosi]

# Driven each cycle
set_input_delay -clock clk_core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 5.0 [get_ports {scan_in[*]}]

# Strobed
set_output_delay -clock clk_core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]

# Masked outputs
# The tester's strobe window is set on them as on scan_out, and the tester
# ignores what they show.
set masked_outputs [get_ports {spi_miso irq frame_pulse mbist_done mbist_fail}]
set_output_delay -clock clk_core -max 10.0 $masked_outputs
set_output_delay -clock clk_core -min 0.0 $masked_outputs
# spi_miso needs no exception: its driver is off while spi_cs_n is held high,
# so no path reaches it.
# The event registers are chain members, so irq and frame_pulse carry chain data, not events.
set_false_path -to [get_ports {irq frame_pulse}]
# The MBIST controller's flops shift with the chains, so its flags carry chain data.
set_false_path -to [get_ports {mbist_done mbist_fail}]

source constraints/common.sdc

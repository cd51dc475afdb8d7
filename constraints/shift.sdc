# Scan shift mode: every flop shifts on clk_core at 25 MHz.

# Scan clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Test clocking on, muxes on clk_core
set_case_analysis 1 [get_ports test_mode]
# Scan enable high
set_case_analysis 1 [get_ports scan_en]

# Tester inputs
set tester_inputs [get_ports {rst_n mbist_en scan_in[*] smp_clk smp_i[*] smp_q[*] spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock clk_core -max 10.0 $tester_inputs
set_input_delay -clock clk_core -min 5.0 $tester_inputs

# Tester outputs
set_output_delay -clock clk_core -max 10.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]

source constraints/common.sdc

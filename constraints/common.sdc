# Board and variation figures shared by every mode.

# Board
set_load 10.0 [all_outputs]
# MISO's 9.74 pF of trace and host input, with the pad's own 0.2505 pF, stays inside the tri-state pad's 10 pF table
set_load 9.74 [get_ports spi_miso]
set_input_transition 1.0 [all_inputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

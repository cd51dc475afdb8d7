# Decap in the free rows, before detailed routing.

# Decap placed after routing breaks Metal1 spacing to the wires, and the
# plain fillers of FILL_CELLS come later still. The cells go first where the
# static drop is highest.
set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD

# Capacitance per cell in pF, from the gate area of each layout (1.42 and
# 2.84 um2) at about 12 fF/um2 of thin gate oxide.
insert_decap -target_cap $::env(DECAP_TARGET_PF) -cells {sg13g2_decap_8 0.034 sg13g2_decap_4 0.017} -net VDD
global_connect

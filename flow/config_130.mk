# Linden-RBB 130 MHz grade: the 120 MHz part's settings with the grade's
# period, variant and implementation choices.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = grade

# Core clock period, which the constraints read
export CORE_PERIOD_NS = 7.692
export ABC_CLOCK_PERIOD_IN_PS = 7692

# Clock tree
# The grade's tree is balanced to a tighter target than the 120 MHz part's,
# and each SRAM read port is clocked 0.1 to 0.25 ns ahead of the registers at
# its DOUT pins (sram_clock.tcl), since clock to DOUT leaves the read path only
# about 0.25 ns of the period. With 0.05 ns, capture bank 2 missed by 0.013 ns
# after the ECO of run 24.
export CLOCK_SKEW_TARGET_NS = 0.25
export CLOCK_SRAM_PINS = u_core.u_capture.u_bank*.u_macro/B_CLK u_core.u_search.u_accumulate.u_bins_*.u_macro/A_CLK u_core.u_frame.u_bank*.u_macro/A_CLK
export CLOCK_SRAM_LEAD_NS = 0.1
export CLOCK_SRAM_WINDOW_NS = 0.15


# Linden-RBB 130 MHz grade: the 120 MHz part's settings with the grade's
# period, variant and implementation choices.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = grade

# Core clock period, which the constraints read
export CORE_PERIOD_NS = 7.692
export ABC_CLOCK_PERIOD_IN_PS = 7692

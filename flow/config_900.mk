# Store buffer flow settings, 900 MHz speed grade

include $(dir $(DESIGN_CONFIG))config.mk

# Constraints
# STB_CONSTRAINTS is the speed grade's copy of constraints/, with constraints/stb_900.patch applied.
export SDC_FILE     = $(STB_CONSTRAINTS)/stb_func.sdc
export STB_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Parasitics and derates at every stage
# The closure ECO's clock class removes the derates to choose its clock moves, so the constraints
# that it writes carry none, and every later load of them timed without the 5% on-chip variation and
# the macros' 10% (setup at SS +84.3 ps against sign-off's +21.2 ps on release 1.1). The flow sources
# this file right after it reads a stage's constraints.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/timing_900.tcl

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = ptf_lane
export DESIGN_NICKNAME = ptf_lane
export PLATFORM        = asap7

# SOURCES
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/ptf_lane.func.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
# ABC sees no leakage cost, and given SLVT it mapped 43% of the top to it. Without SLVT the worst
# register path of the top still has 395 ps before wiring, so SLVT is left to the repair after placement.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS  = 941
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full and half adders are slow at SS, so adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

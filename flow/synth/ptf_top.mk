export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = ptf_top
export DESIGN_NICKNAME = ptf_top
export PLATFORM        = asap7

# SOURCES
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/ptf_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SYNTH_BLACKBOXES = ptf_lane
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth/ptf_top_canonicalize.tcl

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

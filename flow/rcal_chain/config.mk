# rcal_chain synthesis settings

export PROJECT_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME      = rcal_chain
export DESIGN_NICKNAME  = rcal_chain
export PLATFORM         = asap7

# Sources
# The chain's own modules, and the kit-cell versions of the clock mux and
# clock gate wrappers, so that the SDC finds the mux output as a leaf pin.
export SYNTH_HDL_FRONTEND = slang
export FLOW_WRAPPERS    = $(PROJECT_ROOT)/flow/common/rcal_clock_mux.v \
                          $(PROJECT_ROOT)/flow/common/rcal_clock_gate.v
export RTL_FILES       ?= $(PROJECT_ROOT)/rtl/rcal_pkg.sv \
                          $(sort $(wildcard $(addprefix $(PROJECT_ROOT)/rtl/, \
                            rcal_chain*.sv rcal_tx_*.sv rcal_knot_*.sv rcal_stat_*.sv rcal_clock_div2.sv)))
export VERILOG_FILES    = $(RTL_FILES) $(FLOW_WRAPPERS)
export SDC_FILE         = $(PROJECT_ROOT)/constraints/rcal_chain.func.sdc

# Mapping
# Map at the slow corner, with the plain full adders and ABC's own
# structure. ABC_AREA selects the script that runs ABC's delay mapper
# against the clock period. On this block it left the multiplier stages
# 14 ps short before placement, against 343 ps with the default script,
# for 11% more area.
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE   :=
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 1
export ABC_CLOCK_PERIOD_IN_PS = 813.8

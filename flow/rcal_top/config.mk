# rcal_top synthesis settings

export PROJECT_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME      = rcal_top
export DESIGN_NICKNAME  = rcal_top
export PLATFORM         = asap7

# Sources
# The chain is a hardened block, so synthesis keeps it as a black box and
# the later stages take its abstract and timing model.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rcal_chain
export FLOW_WRAPPERS    = $(PROJECT_ROOT)/flow/common/rcal_clock_mux.v \
                          $(PROJECT_ROOT)/flow/common/rcal_clock_gate.v
export RTL_FILES       ?= $(PROJECT_ROOT)/rtl/rcal_pkg.sv \
                          $(filter-out %/rcal_pkg.sv %/rcal_clock_mux.sv %/rcal_clock_gate.sv, \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES    = $(RTL_FILES) $(FLOW_WRAPPERS)
export SDC_FILE        ?= $(PROJECT_ROOT)/constraints/rcal_top.func.sdc

# Memories
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The fitter's micro-program is a case table of 256 words of 21 bits,
# which Yosys turns into a ROM and then maps to gates.
export SYNTH_MEMORY_MAX_BITS = 8192

# Mapping
# Map at the slow corner with plain full adders and no ABC pass inside
# synth, as the chain does, because the kit's adder map misses 813.8 ps.
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE   :=
export SYNTH_ARGS       = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 813.8

# Hand-off views of both levels

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_CHAIN := $(HANDOFF_DIR)/rcal_chain
HANDOFF_TOP := $(HANDOFF_DIR)/rcal_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff

# Corner names: the kit's, the chain views' and their variable in views.tcl
kit_corner_ss := SS
kit_corner_tt := TT
kit_corner_ff := FF
chain_corner_ss := slow
chain_corner_tt := typ
chain_corner_ff := fast
chain_lib_variable_ss := CHAIN_LIB_SLOW
chain_lib_variable_tt := CHAIN_LIB_TYP
chain_lib_variable_ff := CHAIN_LIB_FAST

# Chain views under the top's views
# The functional ones are the chain's final views, which the top's last ECO
# sessions and its sign-off read too. The shift ones are written here.
top_chain_lib_func = $(CHAIN_HANDOFF)/rcal_chain_$(chain_corner_$(1)).lib
top_chain_lib_shift = $(HANDOFF_CHAIN)/rcal_chain_shift_$(1).lib

HANDOFF_FLAT_DIR := build/scripts
HANDOFF_FLAT_FILES := flat_timing/flat_timing.rst flat_timing/flat_timing.csv flat_clock/flat_clock.rst \
  $(if $(wildcard $(HANDOFF_FLAT_DIR)/flat_clock/flat_clock.csv),flat_clock/flat_clock.csv)

HANDOFF_INPUTS := $(addprefix $(CHAIN_DIR)/,6_final.odb 6_final.gds 6_final.v) \
  $(addprefix $(TOP_DIR)/,final.odb final.gds final.v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call top_chain_lib_func,$(corner))) \
  $(addprefix $(HANDOFF_FLAT_DIR)/,$(HANDOFF_FLAT_FILES))

level_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .spef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib _$(mode)_$(corner).sdc)))
HANDOFF_FILES := $(call level_files,rcal_chain) $(call level_files,rcal_top) \
  $(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_FLAT_FILES)))

.PHONY: handoff handoff-inputs

handoff: $(HANDOFF_FILES)
	@echo "Hand-off views in $(HANDOFF_DIR):"
	@cd $(HANDOFF_DIR) && ls -l $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES))

# Built inputs
# The final databases and the files beside them are never made here, so
# that the hand-off starts no flow stage. Each is stamped by its content in
# the work folder instead, through a rule that does not name the file, and
# a changed database still makes its views stale. The + runs the check and
# the stamps under make -n too.
handoff_input = $(patsubst %,$(HANDOFF_WORK)/inputs/%.sha,$(1))

handoff-inputs:
	+@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	test $$missing = 0 || { echo "handoff: make handoff builds no flow stage; build the files above first"; exit 1; }

$(call handoff_input,$(HANDOFF_INPUTS)): $(HANDOFF_WORK)/inputs/%.sha: FORCE | handoff-inputs
	+@scripts/stamp.sh $* $@

# Run one session with its log and run time
# $(1) script, $(2) log name, $(3) environment
define handoff_session
	@mkdir -p $(HANDOFF_LOGS) $(dir $@)
	@echo "Running $(1) for $(2)"
	$(3) /usr/bin/time -f "$(2) took %e s with $(THREADS) threads" $(OPENROAD) -log $(HANDOFF_LOGS)/$(2).log $(1) \
	  > $(HANDOFF_LOGS)/$(2).stdout 2> >(tee $(HANDOFF_LOGS)/$(2).time >&2) \
	  || { grep -m 1 '^Error' $(HANDOFF_LOGS)/$(2).stdout; exit 1; }
	@grep '^Wrote' $(HANDOFF_LOGS)/$(2).stdout
endef

# Layout and netlist
$(HANDOFF_CHAIN)/rcal_chain.gds: $(call handoff_input,$(CHAIN_DIR)/6_final.gds)
	@mkdir -p $(dir $@)
	cp $(CHAIN_DIR)/6_final.gds $@

$(HANDOFF_CHAIN)/rcal_chain.v: $(call handoff_input,$(CHAIN_DIR)/6_final.v)
	@mkdir -p $(dir $@)
	cp $(CHAIN_DIR)/6_final.v $@

$(HANDOFF_TOP)/rcal_top.gds: $(call handoff_input,$(TOP_DIR)/final.gds)
	@mkdir -p $(dir $@)
	cp $(TOP_DIR)/final.gds $@

$(HANDOFF_TOP)/rcal_top.v: $(call handoff_input,$(TOP_DIR)/final.v)
	@mkdir -p $(dir $@)
	cp $(TOP_DIR)/final.v $@

# Flat tables of the same layouts
$(HANDOFF_DIR)/flat_timing.%: $(call handoff_input,$(HANDOFF_FLAT_DIR)/flat_timing/flat_timing.%)
	@mkdir -p $(dir $@)
	cp $(HANDOFF_FLAT_DIR)/flat_timing/flat_timing.$* $@

$(HANDOFF_DIR)/flat_clock.%: $(call handoff_input,$(HANDOFF_FLAT_DIR)/flat_clock/flat_clock.%)
	@mkdir -p $(dir $@)
	cp $(HANDOFF_FLAT_DIR)/flat_clock/flat_clock.$* $@

# Abstracts
$(HANDOFF_CHAIN)/rcal_chain.lef: $(call handoff_input,$(CHAIN_DIR)/6_final.odb) $(call stamp,flow/handoff/abstract.tcl)
	$(call handoff_session,flow/handoff/abstract.tcl,rcal_chain_abstract,VIEW_ODB=$(CHAIN_DIR)/6_final.odb VIEW_LEF=$@)

$(HANDOFF_TOP)/rcal_top.lef: $(call handoff_input,$(TOP_DIR)/final.odb) $(call stamp,flow/handoff/abstract.tcl)
	$(call handoff_session,flow/handoff/abstract.tcl,rcal_top_abstract,VIEW_ODB=$(TOP_DIR)/final.odb VIEW_LEF=$@)

# Parasitics
$(HANDOFF_CHAIN)/rcal_chain.spef: $(call handoff_input,$(CHAIN_DIR)/6_final.odb) \
  $(call stamp,flow/handoff/chain_parasitics.tcl $(CHAIN_SETTINGS))
	$(call handoff_session,flow/handoff/chain_parasitics.tcl,rcal_chain_parasitics,VIEW_ODB=$(CHAIN_DIR)/6_final.odb VIEW_SPEF=$@)

$(HANDOFF_TOP)/rcal_top.spef: $(call handoff_input,$(TOP_DIR)/final.odb) $(call stamp,flow/handoff/top_parasitics.tcl flow/rcal_top/cut_resistance.tcl)
	$(call handoff_session,flow/handoff/top_parasitics.tcl,rcal_top_parasitics,VIEW_ODB=$(TOP_DIR)/final.odb VIEW_SPEF=$@)

# Constraints without port drivers
# write_timing_model counts an input's driving cell into every arc, the
# clock's too.
$(HANDOFF_WORK)/%.views.sdc: $(call stamp,constraints/%.sdc)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' constraints/$*.sdc > $@

# Constraints with every budget a number
# The project's SDCs count the port budgets from the layout's mean clock
# arrival, through the sign-off tool's sdc.tcl. Each mode and corner gets a
# copy that counts them from the clock pins, written from the final layout
# in a session of its own and checked for anything that SDC lacks.
# $(1) mode, $(2) corner
define chain_constraints_rule
$(HANDOFF_CHAIN)/rcal_chain_$(1)_$(2).sdc: $(HANDOFF_CHAIN)/rcal_chain.spef $(call handoff_input,$(CHAIN_DIR)/6_final.odb) \
  $(call stamp,constraints/rcal_chain.$(1).sdc flow/handoff/chain_constraints.tcl flow/handoff/resolve_sdc.tcl \
  flow/handoff/check_sdc.py $(CHAIN_SETTINGS))
	$$(call handoff_session,flow/handoff/chain_constraints.tcl,rcal_chain_$(1)_$(2)_sdc,VIEW_CORNER=$(kit_corner_$(2)) \
	  VIEW_ODB=$(CHAIN_DIR)/6_final.odb VIEW_SPEF=$(HANDOFF_CHAIN)/rcal_chain.spef \
	  VIEW_SDC=constraints/rcal_chain.$(1).sdc VIEW_RESOLVED_SDC=$$@)
	python3 flow/handoff/check_sdc.py $$@
endef

define top_constraints_rule
$(HANDOFF_TOP)/rcal_top_$(1)_$(2).sdc: $(HANDOFF_TOP)/rcal_top.spef \
  $(if $(filter shift,$(1)),$(call top_chain_lib_shift,$(2)),$(call handoff_input,$(call top_chain_lib_func,$(2)))) \
  $(call handoff_input,$(TOP_DIR)/final.odb) $(call stamp,constraints/rcal_top.$(1).sdc flow/handoff/top_constraints.tcl \
  flow/handoff/resolve_sdc.tcl flow/handoff/check_sdc.py $(TOP_SCRIPTS))
	$$(call handoff_session,flow/handoff/top_constraints.tcl,rcal_top_$(1)_$(2)_sdc,VIEW_CORNER=$(kit_corner_$(2)) \
	  $(chain_lib_variable_$(2))=$(call top_chain_lib_$(1),$(2)) TOP_SDC=constraints/rcal_top.$(1).sdc \
	  VIEW_ODB=$(TOP_DIR)/final.odb VIEW_SPEF=$(HANDOFF_TOP)/rcal_top.spef VIEW_RESOLVED_SDC=$$@)
	python3 flow/handoff/check_sdc.py $$@
endef

# Timing views, one corner and mode a session
# With several corners in one session, every view would get the slow
# corner's clock to output and hide hold at the level above. Each view is
# checked for ports without their arcs: every port but the clocks, the
# supplies, the static pins and those that each mode leaves untimed.
# $(1) mode, $(2) corner
chain_arc_exempt := VDD VSS test_mode scan_en
define chain_timing_rule
$(HANDOFF_CHAIN)/rcal_chain_$(1)_$(2).lib: $(HANDOFF_CHAIN)/rcal_chain.spef $(HANDOFF_WORK)/rcal_chain.$(1).views.sdc \
  $(call handoff_input,$(CHAIN_DIR)/6_final.odb) $(call stamp,flow/handoff/chain_timing.tcl flow/handoff/check_arcs.py \
  $(CHAIN_SETTINGS))
	$$(call handoff_session,flow/handoff/chain_timing.tcl,rcal_chain_$(1)_$(2),VIEW_CORNER=$(kit_corner_$(2)) \
	  VIEW_ODB=$(CHAIN_DIR)/6_final.odb VIEW_SPEF=$(HANDOFF_CHAIN)/rcal_chain.spef \
	  VIEW_SDC=$(HANDOFF_WORK)/rcal_chain.$(1).views.sdc VIEW_LIB=$$@)
	python3 flow/handoff/check_arcs.py $$@ --exempt $(chain_arc_exempt)
endef

# The top's functional views are written from constraints/rcal_top.views.sdc,
# which times the divided domains' ports on clk_dp, and its shift views from
# the shift SDC without port drivers. The resets keep no hold check, and in
# the functional mode the scan ports carry no data.
top_view_sdc_func := constraints/rcal_top.views.sdc
top_view_sdc_shift := $(HANDOFF_WORK)/rcal_top.shift.views.sdc
top_view_input_func := $(call stamp,$(top_view_sdc_func))
top_view_input_shift := $(top_view_sdc_shift)
top_arc_exempt_func := VDD VSS test_mode scan_en scan_clk 'scan_in*' 'scan_out*' 'rst_*'
top_arc_exempt_shift := VDD VSS test_mode scan_en clk_dp 'rst_*'

define top_timing_rule
$(HANDOFF_TOP)/rcal_top_$(1)_$(2).lib: $(HANDOFF_TOP)/rcal_top.spef $(top_view_input_$(1)) \
  $(if $(filter shift,$(1)),$(call top_chain_lib_shift,$(2)),$(call handoff_input,$(call top_chain_lib_func,$(2)))) \
  $(call handoff_input,$(TOP_DIR)/final.odb) $(call stamp,flow/handoff/top_timing.tcl flow/handoff/check_arcs.py $(TOP_SCRIPTS))
	$$(call handoff_session,flow/handoff/top_timing.tcl,rcal_top_$(1)_$(2),VIEW_CORNER=$(kit_corner_$(2)) VIEW_MODE=$(1) \
	  $(chain_lib_variable_$(2))=$(call top_chain_lib_$(1),$(2)) TOP_SDC=$(top_view_sdc_$(1)) \
	  VIEW_ODB=$(TOP_DIR)/final.odb VIEW_SPEF=$(HANDOFF_TOP)/rcal_top.spef \
	  VIEW_SDF=$(HANDOFF_WORK)/rcal_top_$(1)_$(2).sdf VIEW_LIB=$$@)
	python3 flow/handoff/check_arcs.py $$@ --exempt $(top_arc_exempt_$(1))
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call chain_timing_rule,$(mode),$(corner))) $(eval $(call top_timing_rule,$(mode),$(corner))) \
  $(eval $(call chain_constraints_rule,$(mode),$(corner))) $(eval $(call top_constraints_rule,$(mode),$(corner)))))

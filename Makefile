# fellbach-rcal build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Thread counts, pinned: a stage repeats exactly at a fixed count. The
# chain's ECO rounds take 8 and the top's flow runs beside them on 6, which
# keeps both within the machine's 15 cores. Two parts of make signoff run
# with the machine to themselves, and take more (set on their targets
# below, as private values, so that a stage's count never depends on the
# target that make was asked for): the chain's detailed route, beside only
# the top's synthesis (4 min), on CHAIN_ROUTE_THREADS, and the top's stages
# from its first ECO route on, which follow the chain's last ECO round, on
# TOP_LATE_THREADS.
THREADS := 6
CHAIN_THREADS := 8
CHAIN_ROUTE_THREADS := 14
TOP_LATE_THREADS := 12
OPENROAD = openroad -threads $(THREADS) -exit -no_init -no_splash
CHAIN_OPENROAD = openroad -threads $(CHAIN_THREADS) -exit -no_init -no_splash

# Content stamps
# A rule lists the stamps of its committed inputs, not the files: a checkout
# gives every file a new date, but a stamp changes only with its file's
# content. The + runs the check under make -n too, so that a dry run shows
# only the stages whose inputs changed.
STAMP_DIR := build/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.sha,$(1))

.PHONY: FORCE
$(STAMP_DIR)/%.sha: % FORCE
	+@scripts/stamp.sh $< $@

# Chain partition
# The stage scripts find the build folder in CHAIN_BUILD_DIR, so either name
# moves the whole flow.
CHAIN_DIR ?= $(or $(CHAIN_BUILD_DIR),build/rcal_chain)
export CHAIN_BUILD_DIR := $(CHAIN_DIR)
CHAIN_LOGS := $(CHAIN_DIR)/logs
CHAIN_SETTINGS := flow/common/kit.tcl flow/common/dividers.tcl flow/common/clocks.tcl \
                  flow/rcal_chain/settings.tcl constraints/rcal_chain.func.sdc
CHAIN_SHIFT_SDC := constraints/rcal_chain.shift.sdc
CHAIN_RTL := $(wildcard $(addprefix rtl/,rcal_pkg.sv rcal_chain*.sv rcal_tx_*.sv rcal_knot_*.sv \
               rcal_stat_*.sv rcal_clock_div2.sv)) flow/common/rcal_clock_mux.v flow/common/rcal_clock_gate.v

# The platform sets DONT_USE_CELLS itself, so the flow's list goes on the
# command line. DFFHQx4 has no scan twin.
CHAIN_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rcal_chain/config.mk \
  WORK_HOME=$(CURDIR)/$(CHAIN_DIR) \
  RESULTS_DIR=$(CURDIR)/$(CHAIN_DIR) \
  LOG_DIR=$(CURDIR)/$(CHAIN_LOGS) \
  REPORTS_DIR=$(CURDIR)/$(CHAIN_DIR)/reports \
  OBJECTS_DIR=$(CURDIR)/$(CHAIN_DIR)/objects \
  NUM_CORES=$(CHAIN_THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# Run one Tcl stage with its log and run time
# $(1) script, $(2) log name, $(3) environment
define chain_stage
	@mkdir -p $(CHAIN_LOGS)
	@echo "Running $(1)"
	$(3) /usr/bin/time -f "$(2) took %e s with $(CHAIN_THREADS) threads" $(CHAIN_OPENROAD) -log $(CHAIN_LOGS)/$(2).log $(1) \
	  > /dev/null 2> >(tee $(CHAIN_LOGS)/$(2).time >&2)
	@tail -n 12 $(CHAIN_LOGS)/$(2).log
endef

# Run an ECO stage, and run it again while its route stops on pins without
# access (eco_route in flow/common/eco.tcl lists them in the report's
# .blocked file, which the next run reads), six runs at most. Each run
# stops on one pin, at most, and the next one drops the wires around every
# pin listed so far; top-18's last ECO stage stopped in its first two runs
# (DRT-1231 on u_fitter.u_datapath.front[327]/SI, then back[56]/D), so
# three runs left one chance.
ECO_RUN_LIST := 1 2 3 4 5 6
# $(1) script, $(2) log name, $(3) environment, $(4) the stage's route report
define chain_eco_stage
	@mkdir -p $(CHAIN_LOGS)
	@rm -f $(4).blocked $(CHAIN_LOGS)/$(2).time
	@for run in $(ECO_RUN_LIST); do \
	  echo "Running $(1), run $$run"; \
	  if $(3) /usr/bin/time -f "$(2) took %e s with $(CHAIN_THREADS) threads (run $$run)" $(CHAIN_OPENROAD) \
	    -log $(CHAIN_LOGS)/$(2).log $(1) > /dev/null 2> >(tee -a $(CHAIN_LOGS)/$(2).time >&2); then \
	    break; \
	  fi; \
	  cp $(CHAIN_LOGS)/$(2).log $(CHAIN_LOGS)/$(2).run$$run.log; \
	  grep -q 'so that the stage runs again' $(CHAIN_LOGS)/$(2).log && test $$run -lt $(lastword $(ECO_RUN_LIST)) || exit 1; \
	done
	@tail -n 12 $(CHAIN_LOGS)/$(2).log
	$(call eco_reroute,$(CHAIN_OPENROAD),$(CHAIN_THREADS),$(CHAIN_LOGS),$(2),$(4),REROUTE_SIGNAL_LAYERS=M2-M5 \
	  REROUTE_CLOCK_LAYERS=M4-M5 REROUTE_SPEF=$(@:.odb=.spef) REROUTE_SETTINGS=flow/rcal_chain/settings.tcl)
endef

# Route an ECO stage's database again in new sessions while its route left
# violations (flow/common/reroute.tcl), three times at most, and fail the
# stage if any are left then. A session's router repairs the markers that
# it reads in a routed database, but not those of its own route.
# $(1) OpenROAD command, $(2) threads, $(3) log folder, $(4) the stage's log
# name, $(5) the stage's route report, $(6) environment; the target is the
# stage's database
define eco_reroute
	@rm -f $(5).blocked
	@for attempt in 1 2 3; do \
	  test -s $(5).left || break; \
	  echo "$(4) left $$(cat $(5).left) violations: reroute $$attempt in a new session"; \
	  REROUTE_DB=$@ REROUTE_REPORT=$(5) REROUTE_ATTEMPT=$$attempt $(6) \
	    /usr/bin/time -f "$(4) reroute $$attempt took %e s with $(2) threads" $(1) \
	    -log $(3)/$(4).reroute$$attempt.log flow/common/reroute.tcl > /dev/null \
	    2> >(tee -a $(3)/$(4).time >&2) \
	    || grep -q 'so that the stage runs again' $(3)/$(4).reroute$$attempt.log || exit 1; \
	done; \
	if test -s $(5).left; then \
	  echo "$(4): $$(cat $(5).left) violations left after three reroutes ($(5).left.rpt)"; exit 1; \
	fi
endef

.PHONY: chain-synth chain-floorplan chain-place chain-report chain-early ci-flow \
        check-floorplan check-floorplan-selftest clean-chain chain-cts chain-route chain-all \
        chain-views chain-routed-views chain-final chain-picture chain-signoff

chain-synth: $(CHAIN_DIR)/1_synth.odb $(CHAIN_DIR)/reports/1_synth_summary.txt

$(CHAIN_DIR)/1_synth.odb: $(call stamp,$(CHAIN_RTL) flow/rcal_chain/config.mk constraints/rcal_chain.func.sdc)
	@mkdir -p $(CHAIN_LOGS)
	/usr/bin/time -f "1_synth took %e s with $(CHAIN_THREADS) threads" $(CHAIN_ORFS) synth 2>&1 | tee $(CHAIN_LOGS)/1_synth.make.log

$(CHAIN_DIR)/reports/1_synth_summary.txt: $(CHAIN_DIR)/1_synth.odb \
  $(call stamp,flow/rcal_chain/synth_report.tcl $(CHAIN_SETTINGS))
	$(call chain_stage,flow/rcal_chain/synth_report.tcl,1_synth_report)

chain-floorplan: $(CHAIN_DIR)/2_2_pdn.odb

$(CHAIN_DIR)/2_1_floorplan.odb: $(CHAIN_DIR)/1_synth.odb $(call stamp,flow/rcal_chain/floorplan.tcl $(CHAIN_SETTINGS))
	$(call chain_stage,flow/rcal_chain/floorplan.tcl,2_1_floorplan)

$(CHAIN_DIR)/2_2_pdn.odb: $(CHAIN_DIR)/2_1_floorplan.odb $(call stamp,flow/rcal_chain/pdn.tcl $(CHAIN_SETTINGS))
	$(call chain_stage,flow/rcal_chain/pdn.tcl,2_2_pdn)

$(CHAIN_DIR)/3_1_scan.odb: $(CHAIN_DIR)/2_2_pdn.odb $(call stamp,flow/rcal_chain/scan.tcl $(CHAIN_SETTINGS))
	$(call chain_stage,flow/rcal_chain/scan.tcl,3_1_scan)

$(CHAIN_DIR)/3_2_global_place.odb: $(CHAIN_DIR)/3_1_scan.odb $(call stamp,flow/rcal_chain/global_place.tcl $(CHAIN_SETTINGS))
	$(call chain_stage,flow/rcal_chain/global_place.tcl,3_2_global_place)

$(CHAIN_DIR)/3_3_place.odb: $(CHAIN_DIR)/3_2_global_place.odb \
  $(call stamp,flow/rcal_chain/detail_place.tcl $(CHAIN_SETTINGS))
	$(call chain_stage,flow/rcal_chain/detail_place.tcl,3_3_place)

$(CHAIN_DIR)/reports/%_summary.txt: $(CHAIN_DIR)/%.odb $(call stamp,flow/rcal_chain/report.tcl $(CHAIN_SETTINGS))
	$(call chain_stage,flow/rcal_chain/report.tcl,$*_report,REPORT_STAGE=$*)

chain-place: chain-synth $(CHAIN_DIR)/3_3_place.odb $(CHAIN_DIR)/reports/3_3_place_summary.txt
	@cat $(CHAIN_DIR)/logs/*.time

chain-report: $(CHAIN_DIR)/reports/3_3_place_summary.txt

# Clock tree, then hold in each mode
chain-cts: $(CHAIN_DIR)/4_3_hold_shift.odb

$(CHAIN_DIR)/4_1_cts.odb: $(CHAIN_DIR)/3_3_place.odb $(call stamp,flow/rcal_chain/clock_tree.tcl $(CHAIN_SETTINGS))
	$(call chain_stage,flow/rcal_chain/clock_tree.tcl,4_1_cts)

$(CHAIN_DIR)/4_2_hold_func.odb: $(CHAIN_DIR)/4_1_cts.odb $(call stamp,flow/rcal_chain/hold.tcl $(CHAIN_SETTINGS))
	$(call chain_stage,flow/rcal_chain/hold.tcl,4_2_hold_func,HOLD_MODE=func)

$(CHAIN_DIR)/4_3_hold_shift.odb: $(CHAIN_DIR)/4_2_hold_func.odb \
  $(call stamp,flow/rcal_chain/hold.tcl $(CHAIN_SHIFT_SDC) $(CHAIN_SETTINGS))
	$(call chain_stage,flow/rcal_chain/hold.tcl,4_3_hold_shift,HOLD_MODE=shift)

# Routing
chain-route: $(CHAIN_DIR)/5_2_route.odb

$(CHAIN_DIR)/5_1_grt.odb: $(CHAIN_DIR)/4_3_hold_shift.odb \
  $(call stamp,flow/rcal_chain/global_route.tcl flow/common/pin_grid.tcl $(CHAIN_SETTINGS))
	$(call chain_stage,flow/rcal_chain/global_route.tcl,5_1_grt)

$(CHAIN_DIR)/5_2_route.odb: private CHAIN_THREADS := $(CHAIN_ROUTE_THREADS)
$(CHAIN_DIR)/5_2_route.odb: $(CHAIN_DIR)/5_1_grt.odb $(call stamp,flow/rcal_chain/detail_route.tcl $(CHAIN_SETTINGS))
	$(call chain_stage,flow/rcal_chain/detail_route.tcl,5_2_route)

# ECO on the extracted block, for what routing left
$(CHAIN_DIR)/5_3_eco.odb: $(CHAIN_DIR)/5_2_route.odb $(call stamp,flow/rcal_chain/eco.tcl flow/common/eco.tcl flow/common/pin_grid.tcl $(CHAIN_SETTINGS))
	$(call chain_eco_stage,flow/rcal_chain/eco.tcl,5_3_eco,,$(CHAIN_DIR)/reports/5_3_eco_drc.rpt)

# Second and third ECO rounds: the functional mode, then shift hold and
# routing, each on the extraction of the round before
$(CHAIN_DIR)/5_4_eco_func.odb: $(CHAIN_DIR)/5_3_eco.odb \
  $(call stamp,flow/rcal_chain/eco_func.tcl flow/common/eco.tcl flow/common/pin_grid.tcl $(CHAIN_SETTINGS))
	$(call chain_stage,flow/rcal_chain/eco_func.tcl,5_4_eco_func,ECO_SOURCE=5_3_eco ECO_STAGE=5_4_eco)

$(CHAIN_DIR)/5_4_eco.odb: $(CHAIN_DIR)/5_4_eco_func.odb $(call stamp,flow/rcal_chain/eco_shift.tcl flow/common/eco.tcl flow/common/pin_grid.tcl $(CHAIN_SHIFT_SDC) $(CHAIN_SETTINGS))
	$(call chain_eco_stage,flow/rcal_chain/eco_shift.tcl,5_4_eco_shift,ECO_SOURCE=5_3_eco ECO_STAGE=5_4_eco,$(CHAIN_DIR)/reports/5_4_eco_drc.rpt)

$(CHAIN_DIR)/5_5_eco_func.odb: $(CHAIN_DIR)/5_4_eco.odb \
  $(call stamp,flow/rcal_chain/eco_func.tcl flow/common/eco.tcl flow/common/pin_grid.tcl $(CHAIN_SETTINGS))
	$(call chain_stage,flow/rcal_chain/eco_func.tcl,5_5_eco_func,ECO_SOURCE=5_4_eco ECO_STAGE=5_5_eco)

$(CHAIN_DIR)/5_5_eco.odb: $(CHAIN_DIR)/5_5_eco_func.odb $(call stamp,flow/rcal_chain/eco_shift.tcl flow/common/eco.tcl flow/common/pin_grid.tcl $(CHAIN_SHIFT_SDC) $(CHAIN_SETTINGS))
	$(call chain_eco_stage,flow/rcal_chain/eco_shift.tcl,5_5_eco_shift,ECO_SOURCE=5_4_eco ECO_STAGE=5_5_eco,$(CHAIN_DIR)/reports/5_5_eco_drc.rpt)

$(CHAIN_DIR)/5_6_eco_func.odb: $(CHAIN_DIR)/5_5_eco.odb \
  $(call stamp,flow/rcal_chain/eco_func_last.tcl flow/rcal_chain/eco_func.tcl flow/common/eco.tcl flow/common/pin_grid.tcl $(CHAIN_SETTINGS))
	$(call chain_stage,flow/rcal_chain/eco_func_last.tcl,5_6_eco_func,ECO_SOURCE=5_5_eco ECO_STAGE=5_6_eco ECO_SETUP_MARGIN=60)

$(CHAIN_DIR)/5_6_eco.odb: $(CHAIN_DIR)/5_6_eco_func.odb $(call stamp,flow/rcal_chain/eco_shift.tcl flow/common/eco.tcl flow/common/pin_grid.tcl $(CHAIN_SHIFT_SDC) $(CHAIN_SETTINGS))
	$(call chain_eco_stage,flow/rcal_chain/eco_shift.tcl,5_6_eco_shift,ECO_SOURCE=5_5_eco ECO_STAGE=5_6_eco,$(CHAIN_DIR)/reports/5_6_eco_drc.rpt)

# Final database and GDS
# The GDS is streamed by the platform's own step from the DEF in the build
# folder, where the generated layer file finds its LEFs.
chain-final: $(CHAIN_DIR)/6_final.gds

$(CHAIN_DIR)/6_final.odb $(CHAIN_DIR)/6_final.def $(CHAIN_DIR)/6_final.v &: $(CHAIN_DIR)/5_6_eco.odb \
  $(call stamp,flow/rcal_chain/final.tcl)
	$(call chain_stage,flow/rcal_chain/final.tcl,6_final)

$(CHAIN_DIR)/6_final.gds: $(CHAIN_DIR)/6_final.def
	/usr/bin/time -f "6_gds took %e s" $(CHAIN_ORFS) do-gds 2>&1 | tee $(CHAIN_LOGS)/6_gds.make.log

# Hand-off views
# Each corner's timing view comes from a session of its own, and from the
# functional SDC without set_driving_cell.
CHAIN_HANDOFF := $(CHAIN_DIR)/views
chain-views: $(addprefix $(CHAIN_HANDOFF)/,rcal_chain.lef rcal_chain_slow.lib rcal_chain_typ.lib \
  rcal_chain_fast.lib rcal_chain.v rcal_chain.gds rcal_chain.func.sdc rcal_chain.shift.sdc)

$(CHAIN_HANDOFF)/rcal_chain.views.sdc: $(call stamp,constraints/rcal_chain.func.sdc)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' constraints/rcal_chain.func.sdc > $@

$(CHAIN_HANDOFF)/rcal_chain.%.sdc: $(call stamp,constraints/rcal_chain.%.sdc)
	@mkdir -p $(dir $@)
	cp constraints/rcal_chain.$*.sdc $@

$(CHAIN_HANDOFF)/rcal_chain.v: $(CHAIN_DIR)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(CHAIN_HANDOFF)/rcal_chain.gds: $(CHAIN_DIR)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

CHAIN_HANDOFF_INPUTS := $(CHAIN_DIR)/6_final.odb $(CHAIN_HANDOFF)/rcal_chain.views.sdc \
  $(call stamp,flow/rcal_chain/views.tcl flow/common/view_derates.tcl $(CHAIN_SETTINGS))

$(CHAIN_HANDOFF)/rcal_chain.lef $(CHAIN_HANDOFF)/rcal_chain_slow.lib &: $(CHAIN_HANDOFF_INPUTS)
	$(call chain_stage,flow/rcal_chain/views.tcl,7_views_slow,VIEW_CORNER=SS)

$(CHAIN_HANDOFF)/rcal_chain_typ.lib: $(CHAIN_HANDOFF_INPUTS)
	$(call chain_stage,flow/rcal_chain/views.tcl,7_views_typ,VIEW_CORNER=TT)

$(CHAIN_HANDOFF)/rcal_chain_fast.lib: $(CHAIN_HANDOFF_INPUTS)
	$(call chain_stage,flow/rcal_chain/views.tcl,7_views_fast,VIEW_CORNER=FF)

# Views of the routed block before its ECO
# The top's own flow starts from these while the chain's ECO rounds run:
# the ECO changes neither the pins nor the abstract, and the top is signed
# off against the final views.
CHAIN_ROUTED_VIEWS := $(CHAIN_DIR)/views_routed
chain-routed-views: $(addprefix $(CHAIN_ROUTED_VIEWS)/,rcal_chain.lef rcal_chain_slow.lib rcal_chain_typ.lib \
  rcal_chain_fast.lib)

$(CHAIN_ROUTED_VIEWS)/rcal_chain.views.sdc: $(call stamp,constraints/rcal_chain.func.sdc)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' constraints/rcal_chain.func.sdc > $@

CHAIN_ROUTED_INPUTS := $(CHAIN_DIR)/5_2_route.odb $(CHAIN_ROUTED_VIEWS)/rcal_chain.views.sdc \
  $(call stamp,flow/rcal_chain/views.tcl flow/common/view_derates.tcl $(CHAIN_SETTINGS))

$(CHAIN_ROUTED_VIEWS)/rcal_chain.lef $(CHAIN_ROUTED_VIEWS)/rcal_chain_slow.lib &: $(CHAIN_ROUTED_INPUTS)
	$(call chain_stage,flow/rcal_chain/views.tcl,7_routed_views_slow,VIEW_CORNER=SS VIEW_SOURCE=5_2_route VIEW_DIR=views_routed)

$(CHAIN_ROUTED_VIEWS)/rcal_chain_typ.lib: $(CHAIN_ROUTED_INPUTS)
	$(call chain_stage,flow/rcal_chain/views.tcl,7_routed_views_typ,VIEW_CORNER=TT VIEW_SOURCE=5_2_route VIEW_DIR=views_routed)

$(CHAIN_ROUTED_VIEWS)/rcal_chain_fast.lib: $(CHAIN_ROUTED_INPUTS)
	$(call chain_stage,flow/rcal_chain/views.tcl,7_routed_views_fast,VIEW_CORNER=FF VIEW_SOURCE=5_2_route VIEW_DIR=views_routed)

# Picture of the routed block
# The picture needs the GUI's renderer, which runs here without a display.
chain-picture: $(CHAIN_DIR)/routed.png

$(CHAIN_DIR)/routed.png: $(CHAIN_DIR)/6_final.odb $(call stamp,flow/rcal_chain/picture.tcl)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -log $(CHAIN_LOGS)/picture.log flow/rcal_chain/picture.tcl

# The chain from synthesis to its hand-off, with each stage's run time
chain-all: chain-synth chain-report chain-final chain-views chain-picture
	@cat $(CHAIN_LOGS)/*.time

# Sign-off of the routed block, where the top's levels check finds it
chain-signoff: $(CHAIN_DIR)/6_final.gds $(CHAIN_DIR)/6_final.odb
	signoff run signoff/rcal_chain.toml -D build=$(CHAIN_DIR) --out build/signoff/rcal_chain

# Early sign-off on the placed block
EARLY_ODB ?= $(CHAIN_DIR)/3_3_place.odb
chain-early: $(EARLY_ODB)
	signoff run signoff/rcal_chain.toml --early $(EARLY_ODB) --out build/signoff-flow-early

# Floorplan and scan targets on the placed block
CHECK_ODB ?= $(CHAIN_DIR)/3_3_place.odb
check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CHECK_LEVEL=rcal_chain $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on the bare floorplan, which has no pins, taps or grid
check-floorplan-selftest: $(CHAIN_DIR)/2_1_floorplan.odb
	@if CHECK_ODB=$(CHAIN_DIR)/2_1_floorplan.odb CHECK_LEVEL=rcal_chain $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed the bare floorplan"; exit 1; \
	else \
	  echo "check_floorplan failed the bare floorplan, as it must"; \
	fi

# CI: the chain through global placement
ci-flow: chain-synth $(CHAIN_DIR)/reports/3_2_global_place_summary.txt
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(CHAIN_DIR)/3_2_global_place.odb
	@cat $(CHAIN_DIR)/logs/*.time

clean-chain:
	rm -rf $(CHAIN_DIR)

# Top level
include flow/rcal_top/top.mk

# CI: function, own simulations, the chain through global placement and
# early sign-off of both levels
.PHONY: ci
ci:
	scripts/ci.sh

# The project's own checks and the full sign-off
include scripts/scripts.mk

# Hand-off views of both levels
include scripts/handoff.mk

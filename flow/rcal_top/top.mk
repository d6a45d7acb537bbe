# rcal_top flow

TOP_DIR := build/rcal_top
TOP_LOGS := $(TOP_DIR)/logs
TOP_SDC := constraints/rcal_top.func.sdc
TOP_RTL := $(wildcard rtl/*.sv) flow/common/rcal_clock_mux.v flow/common/rcal_clock_gate.v
TOP_SCRIPTS := flow/rcal_top/views.tcl flow/common/kit.tcl flow/common/dividers.tcl

# Chain views
# By default the abstract, the timing models and a stand-in GDS are written
# here from the chain's database (CHAIN_ODB). Once the chain flow hands off
# its own views, CHAIN_VIEWS=build/rcal_chain/views takes them instead.
CHAIN_ODB ?= build/rcal_chain/3_3_place.odb
CHAIN_VIEWS ?= $(TOP_DIR)/chain
CHAIN_LEF ?= $(CHAIN_VIEWS)/rcal_chain.lef
CHAIN_LIB_SLOW ?= $(CHAIN_VIEWS)/rcal_chain_slow.lib
CHAIN_LIB_TYP ?= $(CHAIN_VIEWS)/rcal_chain_typ.lib
CHAIN_LIB_FAST ?= $(CHAIN_VIEWS)/rcal_chain_fast.lib
CHAIN_GDS ?= $(CHAIN_VIEWS)/rcal_chain.gds
CHAIN_VIEW_FILES := $(CHAIN_LEF) $(CHAIN_LIB_SLOW) $(CHAIN_LIB_TYP) $(CHAIN_LIB_FAST)

export CHAIN_LEF CHAIN_LIB_SLOW CHAIN_LIB_TYP CHAIN_LIB_FAST TOP_SDC
export TOP_BUILD := $(TOP_DIR)
export TOP_NETLIST := $(TOP_DIR)/synth.v

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rcal_top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_DIR)/orfs \
  RESULTS_DIR=$(CURDIR)/$(TOP_DIR)/orfs \
  LOG_DIR=$(CURDIR)/$(TOP_LOGS) \
  REPORTS_DIR=$(CURDIR)/$(TOP_DIR)/reports \
  OBJECTS_DIR=$(CURDIR)/$(TOP_DIR)/orfs/objects \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# Run one Tcl stage with its log and run time
# $(1) script, $(2) log name, $(3) environment
define top_stage
	@mkdir -p $(TOP_LOGS)
	@echo "Running $(1)"
	$(3) /usr/bin/time -f "$(2) took %e s with $(THREADS) threads" $(OPENROAD) -log $(TOP_LOGS)/$(2).log $(1) \
	  > $(TOP_LOGS)/$(2).stdout 2> >(tee $(TOP_LOGS)/$(2).time >&2) \
	  || { grep -m 1 '^Error' $(TOP_LOGS)/$(2).stdout; exit 1; }
	@tail -n 12 $(TOP_LOGS)/$(2).log
endef

# Run an ECO stage, and run it again while its route stops on pins without
# access (eco_route in flow/common/eco.tcl lists them in the report's
# .blocked file, which the next run reads), as many runs as the chain's
# ECO stages (ECO_RUN_LIST in the Makefile)
# $(1) script, $(2) log name, $(3) environment, $(4) the stage's route report
define top_eco_stage
	@mkdir -p $(TOP_LOGS)
	@rm -f $(4).blocked $(TOP_LOGS)/$(2).time
	@for run in $(ECO_RUN_LIST); do \
	  echo "Running $(1), run $$run"; \
	  if $(3) /usr/bin/time -f "$(2) took %e s with $(THREADS) threads (run $$run)" $(OPENROAD) \
	    -log $(TOP_LOGS)/$(2).log $(1) > $(TOP_LOGS)/$(2).stdout 2> >(tee -a $(TOP_LOGS)/$(2).time >&2); then \
	    break; \
	  fi; \
	  grep -m 1 '^Error' $(TOP_LOGS)/$(2).stdout; \
	  cp $(TOP_LOGS)/$(2).log $(TOP_LOGS)/$(2).run$$run.log; \
	  grep -q 'so that the stage runs again' $(TOP_LOGS)/$(2).log && test $$run -lt $(lastword $(ECO_RUN_LIST)) || exit 1; \
	done
	@tail -n 12 $(TOP_LOGS)/$(2).log
	$(call eco_reroute,$(OPENROAD),$(THREADS),$(TOP_LOGS),$(2),$(4),REROUTE_SIGNAL_LAYERS=M2-M7 REROUTE_CLOCK_LAYERS=M4-M7)
endef

.PHONY: top-chain-views top-synth top-floorplan top-scan top-place top-picture top-bumps top-early \
        top-cts top-grt top-route top-eco top-final top-gds top-report top-routed-picture top-signoff \
        top-times clean-top

# Write the chain's views
# write_timing_model counts an input's driving cell into every arc, the
# clock's too, so the views are written from a copy of the chain's SDC
# without set_driving_cell.
top-chain-views: $(TOP_DIR)/chain/rcal_chain.lef $(TOP_DIR)/chain/rcal_chain_slow.lib \
  $(TOP_DIR)/chain/rcal_chain_typ.lib $(TOP_DIR)/chain/rcal_chain_fast.lib

$(TOP_DIR)/chain/rcal_chain.views.sdc: $(call stamp,constraints/rcal_chain.func.sdc)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' constraints/rcal_chain.func.sdc > $@

# Run one corner's session
# $(1) corner, $(2) view name
define chain_view
	@mkdir -p $(TOP_LOGS)
	CHAIN_CORNER=$(1) CHAIN_ODB=$(CHAIN_ODB) CHAIN_VIEW_SDC=$(TOP_DIR)/chain/rcal_chain.views.sdc \
	  $(OPENROAD) -log $(TOP_LOGS)/chain_views_$(2).log flow/rcal_top/chain_views.tcl > /dev/null
endef

CHAIN_VIEW_INPUTS := $(CHAIN_ODB) $(TOP_DIR)/chain/rcal_chain.views.sdc $(call stamp,flow/rcal_top/chain_views.tcl flow/common/view_derates.tcl)

$(TOP_DIR)/chain/rcal_chain.lef $(TOP_DIR)/chain/rcal_chain_slow.lib $(TOP_DIR)/chain/rcal_chain.def &: \
  $(CHAIN_VIEW_INPUTS)
	$(call chain_view,SS,slow)

$(TOP_DIR)/chain/rcal_chain_typ.lib: $(CHAIN_VIEW_INPUTS)
	$(call chain_view,TT,typ)

$(TOP_DIR)/chain/rcal_chain_fast.lib: $(CHAIN_VIEW_INPUTS)
	$(call chain_view,FF,fast)

# Stream a DEF with the kit's cells and the given macros
# $(1) DEF, $(2) top cell, $(3) macro LEFs, $(4) macro GDS, $(5) GDS, $(6) log name
# The fakeregfile has no layout, so its cell may stay empty.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream_gds
	@mkdir -p $(TOP_DIR)/objects $(TOP_LOGS)
	/opt/eda/bin/python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/objects/$(6).lyt --reference-dir $(dir $(1)) \
	  --lef-files $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_LEFS) $(3)
	GDS_ALLOW_EMPTY='fakeregfile_64x64' /usr/bin/time -f "$(6) took %e s" klayout -zz -rd design_name=$(2) \
	  -rd in_def=$(1) -rd in_files="$(KIT_GDS) $(4)" -rd seal_file="" -rd out_file=$(5) \
	  -rd tech_file=$(TOP_DIR)/objects/$(6).lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/$(6).log 2> >(tee $(TOP_LOGS)/$(6).time >&2)
	@grep -E '^\[(ERROR|WARNING)\]' $(TOP_LOGS)/$(6).log || true
endef

# Stand-in layout of the chain from its database
$(TOP_DIR)/chain/rcal_chain.gds: $(TOP_DIR)/chain/rcal_chain.def
	$(call stream_gds,$<,rcal_chain,,,$@,chain_gds)

top-synth: $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.v: $(call stamp,$(TOP_RTL) flow/rcal_top/config.mk $(TOP_SDC))
	@mkdir -p $(TOP_LOGS)
	/usr/bin/time -f "1_synth took %e s with $(THREADS) threads" $(TOP_ORFS) $(CURDIR)/$(TOP_DIR)/orfs/1_2_yosys.v \
	  2>&1 | tee $(TOP_LOGS)/1_synth.make.log
	cp $(TOP_DIR)/orfs/1_2_yosys.v $@
	@grep -m 1 ' cells$$' $(TOP_DIR)/reports/synth_stat.txt

top-floorplan: $(TOP_DIR)/pdn.odb

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(call stamp,flow/rcal_top/floorplan.tcl $(TOP_SCRIPTS)) $(CHAIN_LEF)
	$(call top_stage,flow/rcal_top/floorplan.tcl,2_1_floorplan)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/pdn.tcl)
	$(call top_stage,flow/rcal_top/pdn.tcl,2_2_pdn)

top-scan: $(TOP_DIR)/scan.odb

$(TOP_DIR)/scan.odb: $(TOP_DIR)/pdn.odb $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/scan.tcl $(TOP_SDC)) $(CHAIN_LIB_SLOW)
	$(call top_stage,flow/rcal_top/scan.tcl,3_1_scan)

top-place: $(TOP_DIR)/placed.odb

$(TOP_DIR)/placed.odb: $(TOP_DIR)/scan.odb $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/place.tcl $(TOP_SDC))
	$(call top_stage,flow/rcal_top/place.tcl,3_2_place)

# Clock tree, then setup repair at the slow corner and hold at the fast one
top-cts: $(TOP_DIR)/cts.odb

$(TOP_DIR)/clock_tree.odb: $(TOP_DIR)/placed.odb $(call stamp,flow/rcal_top/clock_tree.tcl $(TOP_SCRIPTS) $(TOP_SDC)) \
  $(CHAIN_LIB_SLOW)
	$(call top_stage,flow/rcal_top/clock_tree.tcl,4_1_clock_tree)

$(TOP_DIR)/cts_setup.odb: $(TOP_DIR)/clock_tree.odb $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/cts_repair.tcl)
	$(call top_stage,flow/rcal_top/cts_repair.tcl,4_2_cts_setup)

$(TOP_DIR)/cts_hold.odb: $(TOP_DIR)/cts_setup.odb $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/cts_hold.tcl) $(CHAIN_LIB_FAST)
	$(call top_stage,flow/rcal_top/cts_hold.tcl,4_3_cts_hold,HOLD_INPUT=cts_setup.odb HOLD_OUTPUT=cts_hold.odb HOLD_STAGE=4_3_hold)

# Hold in the shift mode, on the scan paths that the functional mode holds
# constant
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts_hold.odb $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/cts_hold.tcl constraints/rcal_top.shift.sdc)
	$(call top_stage,flow/rcal_top/cts_hold.tcl,4_4_cts_hold_shift,HOLD_INPUT=cts_hold.odb HOLD_OUTPUT=cts.odb HOLD_STAGE=4_4_hold_shift TOP_SDC=constraints/rcal_top.shift.sdc)

# Routing
top-grt: $(TOP_DIR)/grt.odb

$(TOP_DIR)/grt.odb: $(TOP_DIR)/cts.odb $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/global_route.tcl flow/common/pin_grid.tcl)
	$(call top_stage,flow/rcal_top/global_route.tcl,5_1_grt)

top-route: $(TOP_DIR)/routed.odb

$(TOP_DIR)/routed.odb: $(TOP_DIR)/grt.odb $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/detail_route.tcl)
	$(call top_stage,flow/rcal_top/detail_route.tcl,5_2_route)

# ECO on the routed database
top-eco: $(TOP_DIR)/eco.odb

# The stages from the first ECO route on follow the chain's last ECO round
# in make signoff, and take TOP_LATE_THREADS (see the Makefile)
TOP_LATE_TARGETS := $(addprefix $(TOP_DIR)/,eco.odb eco.spef eco_electrical.odb eco_electrical.spef \
  eco_last_setup.odb eco_last_hold.odb eco_last_shift_fast.odb eco_last_shift.odb eco_last.odb eco_last.spef \
  eco_last_electrical.odb eco_last_electrical.spef eco_final.odb final.odb final.def final.v)
$(TOP_LATE_TARGETS): private THREADS := $(TOP_LATE_THREADS)

$(TOP_DIR)/routed.spef: $(TOP_DIR)/routed.odb $(call stamp,flow/rcal_top/extract.tcl flow/rcal_top/cut_resistance.tcl)
	$(call top_stage,flow/rcal_top/extract.tcl,5_3_extract)

# Setup, slew and load at the slow corner first, then hold in the shift
# mode and in the functional mode, and the routing of every session's
# changes
$(TOP_DIR)/eco_setup.odb: $(TOP_DIR)/routed.odb $(TOP_DIR)/routed.spef \
  $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/eco_setup.tcl flow/common/eco.tcl flow/common/pin_grid.tcl) $(CHAIN_LIB_SLOW)
	$(call top_stage,flow/rcal_top/eco_setup.tcl,5_3_eco_setup)

$(TOP_DIR)/eco_critical_nets.txt: $(TOP_DIR)/eco_setup.odb $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/eco_critical.tcl) $(CHAIN_LIB_SLOW)
	$(call top_stage,flow/rcal_top/eco_critical.tcl,5_3_eco_critical)

# Hold in the shift mode, one corner a session
ECO_SHIFT_INPUTS := $(TOP_DIR)/eco_critical_nets.txt \
  $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/eco_hold_shift.tcl flow/common/eco.tcl flow/common/pin_grid.tcl constraints/rcal_top.shift.sdc)

$(TOP_DIR)/eco_shift_fast.odb: $(TOP_DIR)/eco_setup.odb $(ECO_SHIFT_INPUTS) $(CHAIN_LIB_FAST)
	$(call top_stage,flow/rcal_top/eco_hold_shift.tcl,5_3_eco_shift_fast,ECO_CORNER=fast ECO_INPUT=eco_setup.odb ECO_OUTPUT=eco_shift_fast.odb ECO_CELLS=eco_shift_fast_cells.txt TOP_SDC=constraints/rcal_top.shift.sdc)

$(TOP_DIR)/eco_shift.odb: $(TOP_DIR)/eco_shift_fast.odb $(ECO_SHIFT_INPUTS) $(CHAIN_LIB_SLOW)
	$(call top_stage,flow/rcal_top/eco_hold_shift.tcl,5_3_eco_shift_slow,ECO_CORNER=slow ECO_INPUT=eco_shift_fast.odb ECO_OUTPUT=eco_shift.odb ECO_CELLS=eco_shift_slow_cells.txt TOP_SDC=constraints/rcal_top.shift.sdc)

# Functional hold at the fast corner, then the routing of every session's
# changes
$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco_shift.odb $(TOP_DIR)/eco_critical_nets.txt \
  $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/eco.tcl flow/common/eco.tcl flow/common/pin_grid.tcl) $(CHAIN_LIB_FAST)
	$(call top_eco_stage,flow/rcal_top/eco.tcl,5_4_eco,ECO_INPUT=eco_shift.odb ECO_CELL_LISTS="eco_setup_cells.txt eco_shift_fast_cells.txt eco_shift_slow_cells.txt",$(TOP_DIR)/reports/5_3_eco_drc.rpt)

# Slew and load once more on the routed ECO's wires, and the routing of
# the changes
$(TOP_DIR)/eco.spef: $(TOP_DIR)/eco.odb $(call stamp,flow/rcal_top/extract.tcl flow/rcal_top/cut_resistance.tcl)
	$(call top_stage,flow/rcal_top/extract.tcl,5_5_extract,EXTRACT_STAGE=eco)

$(TOP_DIR)/eco_electrical.odb: $(TOP_DIR)/eco.odb $(TOP_DIR)/eco.spef \
  $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/eco_electrical.tcl flow/common/eco.tcl flow/common/pin_grid.tcl) $(CHAIN_LIB_SLOW)
	$(call top_eco_stage,flow/rcal_top/eco_electrical.tcl,5_5_eco_electrical,,$(TOP_DIR)/reports/5_5_electrical_drc.rpt)

# Last ECO sessions on the final chain views
# The flow above may run on the routed chain's views while the chain's own
# ECO runs; these sessions time the routed top on the chain's final views
# (CHAIN_FINAL_LIB_*, by default the views above), one corner and mode a
# session, and route all their changes once (flow/rcal_top/eco_last.tcl).
CHAIN_FINAL_LIB_SLOW ?= $(CHAIN_LIB_SLOW)
CHAIN_FINAL_LIB_TYP ?= $(CHAIN_LIB_TYP)
CHAIN_FINAL_LIB_FAST ?= $(CHAIN_LIB_FAST)
FINAL_VIEW_ENV := CHAIN_LIB_SLOW=$(CHAIN_FINAL_LIB_SLOW) CHAIN_LIB_TYP=$(CHAIN_FINAL_LIB_TYP) \
  CHAIN_LIB_FAST=$(CHAIN_FINAL_LIB_FAST)
ECO_LAST_INPUTS := $(TOP_DIR)/eco_electrical.spef $(TOP_DIR)/eco_critical_nets.txt \
  $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/eco_last.tcl flow/common/eco.tcl flow/common/pin_grid.tcl $(TOP_SDC) constraints/rcal_top.shift.sdc) \
  $(CHAIN_FINAL_LIB_SLOW) $(CHAIN_FINAL_LIB_FAST)

$(TOP_DIR)/eco_electrical.spef: $(TOP_DIR)/eco_electrical.odb $(call stamp,flow/rcal_top/extract.tcl flow/rcal_top/cut_resistance.tcl)
	$(call top_stage,flow/rcal_top/extract.tcl,5_6_extract,EXTRACT_STAGE=eco_electrical)

$(TOP_DIR)/eco_last_setup.odb: $(TOP_DIR)/eco_electrical.odb $(ECO_LAST_INPUTS)
	$(call top_stage,flow/rcal_top/eco_last.tcl,5_6_last_setup,$(FINAL_VIEW_ENV) ECO_PART=setup ECO_CORNER=slow ECO_INPUT=eco_electrical.odb ECO_OUTPUT=eco_last_setup.odb ECO_CELLS=eco_last_setup_cells.txt ECO_STAGE=5_6_last_setup)

# Hold margins of the last sessions: 20 ps in both modes
# The flat clock-pair table times the ports and the chains' registers from
# their real clock arrivals, where each level alone times them from a
# reference pin or from the chain's view. With margins of 10 ps (functional)
# and 5 ps (shift) the table read clk_half hold -3.7 ps at FF
# (orx3_data[12] into u_orx_capture3, +5.1 ps at the top alone) and shift
# hold -4.9 ps at FF (u_orx_capture2 into chain 2), chain-15 with top-17.
$(TOP_DIR)/eco_last_hold.odb: $(TOP_DIR)/eco_last_setup.odb $(ECO_LAST_INPUTS)
	$(call top_stage,flow/rcal_top/eco_last.tcl,5_6_last_hold_fast,$(FINAL_VIEW_ENV) ECO_PART=hold ECO_HOLD_MARGIN=20 ECO_CORNER=fast ECO_INPUT=eco_last_setup.odb ECO_OUTPUT=eco_last_hold.odb ECO_CELLS=eco_last_hold_cells.txt ECO_STAGE=5_6_last_hold_fast)

$(TOP_DIR)/eco_last_shift_fast.odb: $(TOP_DIR)/eco_last_hold.odb $(ECO_LAST_INPUTS)
	$(call top_stage,flow/rcal_top/eco_last.tcl,5_6_last_shift_fast,$(FINAL_VIEW_ENV) ECO_PART=hold ECO_HOLD_MARGIN=20 ECO_CORNER=fast ECO_INPUT=eco_last_hold.odb ECO_OUTPUT=eco_last_shift_fast.odb ECO_CELLS=eco_last_shift_fast_cells.txt ECO_STAGE=5_6_last_shift_fast TOP_SDC=constraints/rcal_top.shift.sdc)

$(TOP_DIR)/eco_last_shift.odb: $(TOP_DIR)/eco_last_shift_fast.odb $(ECO_LAST_INPUTS)
	$(call top_stage,flow/rcal_top/eco_last.tcl,5_6_last_shift_slow,$(FINAL_VIEW_ENV) ECO_PART=hold ECO_HOLD_MARGIN=20 ECO_CORNER=slow ECO_INPUT=eco_last_shift_fast.odb ECO_OUTPUT=eco_last_shift.odb ECO_CELLS=eco_last_shift_slow_cells.txt ECO_STAGE=5_6_last_shift_slow TOP_SDC=constraints/rcal_top.shift.sdc)

$(TOP_DIR)/eco_last.odb: $(TOP_DIR)/eco_last_shift.odb $(ECO_LAST_INPUTS)
	$(call top_eco_stage,flow/rcal_top/eco_last.tcl,5_6_last_route,ECO_PART=route ECO_INPUT=eco_last_shift.odb ECO_OUTPUT=eco_last.odb ECO_CELL_LISTS="eco_last_setup_cells.txt eco_last_hold_cells.txt eco_last_shift_fast_cells.txt eco_last_shift_slow_cells.txt",$(TOP_DIR)/reports/5_6_last_drc.rpt)

# Slew and load once more on the last route's wires, and the routing of
# the changes
$(TOP_DIR)/eco_last.spef: $(TOP_DIR)/eco_last.odb $(call stamp,flow/rcal_top/extract.tcl flow/rcal_top/cut_resistance.tcl)
	$(call top_stage,flow/rcal_top/extract.tcl,5_7_extract,EXTRACT_STAGE=eco_last)

$(TOP_DIR)/eco_last_electrical.odb: $(TOP_DIR)/eco_last.odb $(TOP_DIR)/eco_last.spef \
  $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/eco_last_electrical.tcl flow/common/eco.tcl flow/common/pin_grid.tcl) $(CHAIN_FINAL_LIB_SLOW)
	$(call top_eco_stage,flow/rcal_top/eco_last_electrical.tcl,5_7_last_electrical,$(FINAL_VIEW_ENV),$(TOP_DIR)/reports/5_7_last_electrical_drc.rpt)

# Dead cells, slew and load once more on the last electrical route's wires,
# and the routing of the changes
$(TOP_DIR)/eco_last_electrical.spef: $(TOP_DIR)/eco_last_electrical.odb $(call stamp,flow/rcal_top/extract.tcl flow/rcal_top/cut_resistance.tcl)
	$(call top_stage,flow/rcal_top/extract.tcl,5_8_extract,EXTRACT_STAGE=eco_last_electrical)

$(TOP_DIR)/eco_final.odb: $(TOP_DIR)/eco_last_electrical.odb $(TOP_DIR)/eco_last_electrical.spef \
  $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/eco_final.tcl flow/common/eco.tcl flow/common/pin_grid.tcl) $(CHAIN_FINAL_LIB_SLOW)
	$(call top_eco_stage,flow/rcal_top/eco_final.tcl,5_8_final_eco,$(FINAL_VIEW_ENV),$(TOP_DIR)/reports/5_8_final_eco_drc.rpt)

# Final database and layout
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: $(TOP_DIR)/eco_final.odb $(call stamp,$(TOP_SCRIPTS) flow/rcal_top/final.tcl)
	$(call top_stage,flow/rcal_top/final.tcl,6_1_final)

top-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(CHAIN_GDS) $(CHAIN_LEF)
	$(call stream_gds,$(TOP_DIR)/final.def,rcal_top,$(KIT_DIR)/lef/fakeregfile_64x64.lef $(CHAIN_LEF),$(CHAIN_GDS),$@,6_2_gds)

# Figures at each corner, one corner a session
top-report: $(TOP_DIR)/reports/6_final_slow_summary.txt $(TOP_DIR)/reports/6_final_fast_summary.txt

$(TOP_DIR)/reports/6_final_%_summary.txt: $(TOP_DIR)/final.odb $(call stamp,flow/rcal_top/report.tcl flow/rcal_top/cut_resistance.tcl)
	@mkdir -p $(TOP_LOGS)
	$(FINAL_VIEW_ENV) REPORT_CORNER=$* $(OPENROAD) -log $(TOP_LOGS)/6_report_$*.log flow/rcal_top/report.tcl > /dev/null
	@cat $@

# Run times of the stages
top-times:
	@cat $(TOP_LOGS)/*.time

# Full sign-off on the final layout
# The sign-off configuration's bump feed points must be those of this grid
top-signoff: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/bumps.toml
	python3 scripts/check_bumps.py $(TOP_DIR)/bumps.toml signoff/rcal_top.toml
	signoff run signoff/rcal_top.toml -D chain_views=$(CHAIN_VIEWS) --out build/signoff/rcal_top

# The picture needs the GUI's renderer, which runs here without a display
top-picture: $(TOP_DIR)/placed.png

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.odb $(call stamp,flow/rcal_top/picture.tcl)
	PICTURE_STAGE=placed QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -log $(TOP_LOGS)/picture.log \
	  flow/rcal_top/picture.tcl

top-routed-picture: $(TOP_DIR)/final.png

$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb $(call stamp,flow/rcal_top/picture.tcl)
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -log $(TOP_LOGS)/picture_final.log \
	  flow/rcal_top/picture.tcl

# Bump feed points for signoff/rcal_top.toml
top-bumps: $(TOP_DIR)/bumps.toml

$(TOP_DIR)/bumps.toml: $(TOP_DIR)/pdn.odb $(call stamp,flow/rcal_top/bumps.tcl)
	$(OPENROAD) -log $(TOP_LOGS)/bumps.log flow/rcal_top/bumps.tcl > /dev/null
	@tail -n 2 $(TOP_LOGS)/bumps.log

# Early sign-off on the placed top
TOP_EARLY ?= $(TOP_DIR)/placed.odb
top-early: $(TOP_EARLY)
	signoff run signoff/rcal_top.toml --early $(TOP_EARLY) -D chain_views=$(patsubst %/,%,$(dir $(CHAIN_LEF))) \
	  --out build/signoff-topflow-early

clean-top:
	rm -rf $(TOP_DIR)

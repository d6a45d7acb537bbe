# rcal_top flow through placement

TOP_DIR := build/rcal_top
TOP_LOGS := $(TOP_DIR)/logs
TOP_SDC := constraints/rcal_top.func.sdc
TOP_RTL := $(wildcard rtl/*.sv) flow/common/rcal_clock_mux.v flow/common/rcal_clock_gate.v
TOP_SCRIPTS := flow/rcal_top/views.tcl flow/common/kit.tcl flow/common/dividers.tcl

# Chain views
# Until the chain flow hands off its own views, the abstract and the timing
# models are written here from the chain's placed database.
CHAIN_ODB ?= build/rcal_chain/3_3_place.odb
CHAIN_LEF ?= $(TOP_DIR)/chain/rcal_chain.lef
CHAIN_LIB_SLOW ?= $(TOP_DIR)/chain/rcal_chain_slow.lib

export CHAIN_LEF CHAIN_LIB_SLOW TOP_SDC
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
# $(1) script, $(2) log name
define top_stage
	@mkdir -p $(TOP_LOGS)
	@echo "Running $(1)"
	/usr/bin/time -f "$(2) took %e s" $(OPENROAD) -log $(TOP_LOGS)/$(2).log $(1) \
	  > $(TOP_LOGS)/$(2).stdout 2> >(tee $(TOP_LOGS)/$(2).time >&2) \
	  || { grep -m 1 '^Error' $(TOP_LOGS)/$(2).stdout; exit 1; }
	@tail -n 12 $(TOP_LOGS)/$(2).log
endef

.PHONY: top-chain-views top-synth top-floorplan top-scan top-place top-picture top-bumps top-early \
        clean-top

# Write the chain's views
# write_timing_model counts an input's driving cell into every arc, the
# clock's too, so the views are written from a copy of the chain's SDC
# without set_driving_cell.
top-chain-views: $(TOP_DIR)/chain/rcal_chain.lef $(TOP_DIR)/chain/rcal_chain_slow.lib \
  $(TOP_DIR)/chain/rcal_chain_typ.lib $(TOP_DIR)/chain/rcal_chain_fast.lib

$(TOP_DIR)/chain/rcal_chain.views.sdc: constraints/rcal_chain.func.sdc
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

# Run one corner's session
# $(1) corner, $(2) view name
define chain_view
	@mkdir -p $(TOP_LOGS)
	CHAIN_CORNER=$(1) CHAIN_ODB=$(CHAIN_ODB) CHAIN_VIEW_SDC=$(TOP_DIR)/chain/rcal_chain.views.sdc \
	  $(OPENROAD) -log $(TOP_LOGS)/chain_views_$(2).log flow/rcal_top/chain_views.tcl > /dev/null
endef

CHAIN_VIEW_INPUTS := $(CHAIN_ODB) $(TOP_DIR)/chain/rcal_chain.views.sdc flow/rcal_top/chain_views.tcl

$(TOP_DIR)/chain/rcal_chain.lef $(TOP_DIR)/chain/rcal_chain_slow.lib &: $(CHAIN_VIEW_INPUTS)
	$(call chain_view,SS,slow)

$(TOP_DIR)/chain/rcal_chain_typ.lib: $(CHAIN_VIEW_INPUTS)
	$(call chain_view,TT,typ)

$(TOP_DIR)/chain/rcal_chain_fast.lib: $(CHAIN_VIEW_INPUTS)
	$(call chain_view,FF,fast)

top-synth: $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.v: $(TOP_RTL) flow/rcal_top/config.mk $(TOP_SDC)
	@mkdir -p $(TOP_LOGS)
	/usr/bin/time -f "1_synth took %e s" $(TOP_ORFS) $(CURDIR)/$(TOP_DIR)/orfs/1_2_yosys.v \
	  2>&1 | tee $(TOP_LOGS)/1_synth.make.log
	cp $(TOP_DIR)/orfs/1_2_yosys.v $@
	@grep -m 1 ' cells$$' $(TOP_DIR)/reports/synth_stat.txt

top-floorplan: $(TOP_DIR)/pdn.odb

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v flow/rcal_top/floorplan.tcl $(TOP_SCRIPTS) $(CHAIN_LEF)
	$(call top_stage,flow/rcal_top/floorplan.tcl,2_1_floorplan)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb flow/rcal_top/pdn.tcl
	$(call top_stage,flow/rcal_top/pdn.tcl,2_2_pdn)

top-scan: $(TOP_DIR)/scan.odb

$(TOP_DIR)/scan.odb: $(TOP_DIR)/pdn.odb flow/rcal_top/scan.tcl $(TOP_SDC) $(CHAIN_LIB_SLOW)
	$(call top_stage,flow/rcal_top/scan.tcl,3_1_scan)

top-place: $(TOP_DIR)/placed.odb

$(TOP_DIR)/placed.odb: $(TOP_DIR)/scan.odb flow/rcal_top/place.tcl $(TOP_SDC)
	$(call top_stage,flow/rcal_top/place.tcl,3_2_place)

# The picture needs the GUI's renderer, which runs here without a display
top-picture: $(TOP_DIR)/placed.png

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.odb flow/rcal_top/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -log $(TOP_LOGS)/picture.log flow/rcal_top/picture.tcl

# Bump feed points for signoff/rcal_top.toml
top-bumps: $(TOP_DIR)/bumps.toml

$(TOP_DIR)/bumps.toml: $(TOP_DIR)/pdn.odb flow/rcal_top/bumps.tcl
	$(OPENROAD) -log $(TOP_LOGS)/bumps.log flow/rcal_top/bumps.tcl > /dev/null
	@tail -n 2 $(TOP_LOGS)/bumps.log

# Early sign-off on the placed top
TOP_EARLY ?= $(TOP_DIR)/placed.odb
top-early: $(TOP_EARLY)
	signoff run signoff/rcal_top.toml --early $(TOP_EARLY) -D chain_views=$(patsubst %/,%,$(dir $(CHAIN_LEF))) \
	  --out build/signoff-topflow-early

clean-top:
	rm -rf $(TOP_DIR)

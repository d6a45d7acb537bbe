# The project's own checks on the final netlists, and the full sign-off

# Netlists and parasitics of both levels
SIM_CHAIN_NETLIST ?= $(CHAIN_HANDOFF)/rcal_chain.v
SIM_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_CHAIN_SPEF_SS ?= $(CHAIN_HANDOFF)/rcal_chain_slow.spef
FLAT_CHAIN_SPEF_FF ?= $(CHAIN_HANDOFF)/rcal_chain_fast.spef
FLAT_TOP_SPEF_SS ?= $(TOP_DIR)/final_slow.spef
FLAT_TOP_SPEF_FF ?= $(TOP_DIR)/final_fast.spef
FLAT_INPUTS := FLAT_TOP_NETLIST=$(SIM_TOP_NETLIST) FLAT_CHAIN_NETLIST=$(SIM_CHAIN_NETLIST) \
  FLAT_TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF) \
  FLAT_CHAIN_SPEF_SS=$(FLAT_CHAIN_SPEF_SS) FLAT_CHAIN_SPEF_FF=$(FLAT_CHAIN_SPEF_FF)
STA := sta -no_splash -exit

.PHONY: divider-sim divider-sim-selftest scan-sim scan-sim-selftest flat-timing flat-timing-selftest \
        flat-clock flat-clock-selftest flat-record own-checks signoff

# Every divider output in phase after each reset, on the gate netlists
divider-sim:
	TOP_NETLIST=$(SIM_TOP_NETLIST) CHAIN_NETLIST=$(SIM_CHAIN_NETLIST) scripts/divider_sim/run.sh

divider-sim-selftest:
	TOP_NETLIST=$(SIM_TOP_NETLIST) CHAIN_NETLIST=$(SIM_CHAIN_NETLIST) scripts/divider_sim/run.sh --selftest

# A pattern through every scan chain, at the chain level and through the top
scan-sim:
	SCAN_LEVEL=chain CHAIN_NETLIST=$(SIM_CHAIN_NETLIST) scripts/scan_sim/run.sh
	SCAN_LEVEL=top TOP_NETLIST=$(SIM_TOP_NETLIST) CHAIN_NETLIST=$(SIM_CHAIN_NETLIST) scripts/scan_sim/run.sh

scan-sim-selftest:
	CHAIN_NETLIST=$(SIM_CHAIN_NETLIST) scripts/scan_sim/run.sh --selftest

# Slack by launch and capture clock pair across the hierarchy
flat-timing:
	$(FLAT_INPUTS) $(STA) scripts/flat_timing.tcl

# The timing must fail on a chain netlist that does not define rcal_chain
flat-timing-selftest:
	@if FLAT_TOP_NETLIST=$(SIM_TOP_NETLIST) FLAT_CHAIN_NETLIST=$(SIM_TOP_NETLIST) FLAT_SPEF=none FLAT_MODES=func \
	  FLAT_TIMING_OUT=build/scripts/flat_timing_selftest $(STA) scripts/flat_timing.tcl; then \
	  echo "flat_timing passed a black-box chain"; exit 1; \
	else \
	  echo "flat_timing failed the black-box chain, as it must"; \
	fi

# Insertion delay and skew on the flat layout
flat-clock:
	$(FLAT_INPUTS) $(STA) scripts/flat_clock.tcl

# The measurement must fail on a chain SPEF that does not match the chain netlist
flat-clock-selftest:
	@if $(FLAT_INPUTS) FLAT_CHAIN_SPEF_SS=$(FLAT_TOP_SPEF_SS) FLAT_CLOCK_OUT=build/scripts/flat_clock_selftest \
	  $(STA) scripts/flat_clock.tcl; then \
	  echo "flat_clock passed a chain SPEF from another netlist"; exit 1; \
	else \
	  echo "flat_clock failed the mismatched SPEF, as it must"; \
	fi

own-checks: divider-sim scan-sim flat-timing flat-clock

# Every level from a clean checkout to its sign-off run, the project's own
# checks and the hand-off views. The top's synthesis, which reads only its RTL
# and settings, runs beside the chain's flow. Once the chain is routed, its ECO, final
# layout and views run beside the top's flow, which takes the routed chain's
# views. The chain's sign-off then runs beside the top's last ECO sessions
# and layout, which take the final chain's views and GDS, and the top's
# sign-off follows, since its levels check reads the chain's report. The
# top's reports and picture, which its sign-off does not read, run beside
# the chain's sign-off and the top's (in the release run they took 20 min
# ahead of it). The project's own checks and the hand-off views read only
# the final layouts and the top's reports, so they run beside the top's
# sign-off once the reports are written (in the clean run of 29602c2 they
# ran after it, about an hour). When the chain's branch fails, the top's
# last steps are not started, since they would only run the failed chain
# stage again. Every other step runs even when an earlier one fails, and the
# target fails if any did.
TOP_ON_ROUTED_CHAIN := CHAIN_LEF=$(CHAIN_ROUTED_VIEWS)/rcal_chain.lef \
  CHAIN_LIB_SLOW=$(CHAIN_ROUTED_VIEWS)/rcal_chain_slow.lib CHAIN_LIB_TYP=$(CHAIN_ROUTED_VIEWS)/rcal_chain_typ.lib \
  CHAIN_LIB_FAST=$(CHAIN_ROUTED_VIEWS)/rcal_chain_fast.lib CHAIN_GDS=$(CHAIN_HANDOFF)/rcal_chain.gds
TOP_ON_FINAL_CHAIN := CHAIN_FINAL_LIB_SLOW=$(CHAIN_HANDOFF)/rcal_chain_slow.lib \
  CHAIN_FINAL_LIB_TYP=$(CHAIN_HANDOFF)/rcal_chain_typ.lib CHAIN_FINAL_LIB_FAST=$(CHAIN_HANDOFF)/rcal_chain_fast.lib
signoff:
	@status=0; \
	mkdir -p $(TOP_LOGS); \
	$(MAKE) top-synth > $(TOP_LOGS)/signoff_synth.log 2>&1 & top_synth=$$!; \
	$(MAKE) chain-synth chain-report $(CHAIN_DIR)/5_2_route.odb || status=1; \
	$(MAKE) -j3 chain-routed-views || status=1; \
	wait $$top_synth || status=1; \
	cat $(TOP_LOGS)/signoff_synth.log; \
	{ $(MAKE) chain-final && $(MAKE) -j3 chain-views && $(MAKE) chain-picture; } \
	  > $(CHAIN_LOGS)/signoff_branch.log 2>&1 & chain_branch=$$!; \
	$(MAKE) $(TOP_DIR)/eco_electrical.spef $(TOP_DIR)/eco_critical_nets.txt $(TOP_ON_ROUTED_CHAIN) || status=1; \
	chain_final=1; wait $$chain_branch || { status=1; chain_final=0; }; \
	cat $(CHAIN_LOGS)/signoff_branch.log; \
	if test $$chain_final = 1; then \
	  $(MAKE) chain-signoff > $(CHAIN_LOGS)/signoff_run.log 2>&1 & chain_signoff=$$!; \
	  $(MAKE) top-gds $(TOP_ON_ROUTED_CHAIN) $(TOP_ON_FINAL_CHAIN) || status=1; \
	  $(MAKE) top-report top-routed-picture $(TOP_ON_ROUTED_CHAIN) $(TOP_ON_FINAL_CHAIN) \
	    > $(TOP_LOGS)/signoff_reports.log 2>&1 & top_reports=$$!; \
	  wait $$chain_signoff || status=1; \
	  cat $(CHAIN_LOGS)/signoff_run.log; \
	  $(MAKE) top-signoff $(TOP_ON_ROUTED_CHAIN) $(TOP_ON_FINAL_CHAIN) CHAIN_VIEWS=$(CHAIN_HANDOFF) \
	    > $(TOP_LOGS)/signoff_run.log 2>&1 & top_signoff=$$!; \
	  wait $$top_reports || status=1; \
	  cat $(TOP_LOGS)/signoff_reports.log; \
	else \
	  echo "signoff: the chain's final layout or views failed, so the top's last ECO, layout and sign-off were not started"; \
	fi; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -j2 handoff || status=1; \
	if test $$chain_final = 1; then \
	  wait $$top_signoff || status=1; \
	  cat $(TOP_LOGS)/signoff_run.log; \
	fi; \
	exit $$status

# Copy the flat tables into runs/, with the names of the layout runs that
# they read (FLAT_RUN, such as "chain-9 and top-10") after the title
FLAT_RUN ?=
flat-record:
	@test -n "$(FLAT_RUN)" || { echo "flat-record: give FLAT_RUN"; exit 1; }
	@for name in flat_timing flat_clock; do \
	  test -s build/scripts/$$name/$$name.rst || { echo "flat-record: no build/scripts/$$name/$$name.rst"; exit 1; }; \
	  sed '3a\
Layout runs: $(FLAT_RUN). Copied here by make flat-record.\
' build/scripts/$$name/$$name.rst > runs/$$name.rst; \
	  echo "flat-record: wrote runs/$$name.rst"; \
	done

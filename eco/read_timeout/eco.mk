# READ TIME-OUT ECO
# Release 1.2 is release 1.1's routed database with the read time-out added
# as a functional change. The 1.1 sources stay as they are; the patches here
# are applied to a copy under the build folder.
ECO := eco/read_timeout
ECO_BUILD := $(BUILD)/eco/read_timeout
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard $(ECO)/*.patch)
ECO_CONFIG := signoff/margam_te_read_timeout.toml
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/margam_te.v

.PHONY: eco-sources eco-synth eco eco-repaired

$(ECO_BUILD)/sources.stamp: $(ECO_PATCHES) $(shell cat rtl/files.f) $(wildcard tb/* model/*.py tests/*.py) FORCE
	$(content_stamp)

# rtl.patch, tb.patch, model.patch and tests.patch each apply to their own folder
$(ECO_SRC)/rtl/files.f: $(ECO_BUILD)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for part in rtl tb model tests; do \
	  if [ -f $(ECO)/$$part.patch ]; then \
	    patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch --forward < $(ECO)/$$part.patch; \
	  fi; \
	done
	sed -i 's#^rtl/#$(ECO_SRC)/rtl/#' $@

eco-sources: $(ECO_SRC)/rtl/files.f

# The patched RTL, synthesized with the release 1.1 settings
eco-synth: $(ECO_NETLIST)

# The inner call takes the synthesis rule itself, so this one steps aside there.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_NETLIST): $(ECO_SRC)/rtl/files.f FORCE
	$(MAKE) --no-print-directory $@ SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILES=$<
endif

# LAYOUT
# One database a stage, each run again only when the content of its inputs
# changes. The start is release 1.1's routed database.
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_PLACE_DENSITY := 0.7
ECO_ENV = LEFS='$(TECH_LEFS)' LIBS='$(AGED_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR)
eco_session = $(ECO_ENV) $(1) $(PNR) -exit -no_splash -threads $(THREADS) $(2) > $(3) 2>&1 || (tail -20 $(3); exit 1)

# Target netlist: the patched synthesis with release 1.1's scan flops and chains
$(ECO_LAYOUT)/target.inputs: $(ECO)/eco.mk $(ECO_NETLIST) $(LAYOUT)/final.def $(LAYOUT)/chains.txt $(ECO)/target_netlist.py FORCE
	$(content_stamp)

$(ECO_LAYOUT)/target.v: $(ECO_LAYOUT)/target.inputs
	python3 $(ECO)/target_netlist.py --synth $(ECO_NETLIST) --routed $(LAYOUT)/final.v --chains $(LAYOUT)/chains.txt \
	  --out $@.new --new-registers $(ECO_LAYOUT)/new_registers.txt
	mv $@.new $@

$(ECO_LAYOUT)/netlist.inputs: $(ECO)/eco.mk $(ECO_LAYOUT)/target.v $(LAYOUT)/final.def tools/eco_netlist.tcl FORCE
	$(content_stamp)

$(ECO_LAYOUT)/netlist.odb: $(ECO_LAYOUT)/netlist.inputs
	$(call eco_session,START=$(LAYOUT)/final.odb TARGET=$(ECO_LAYOUT)/target.v START_CELLS=$(ECO_LAYOUT)/start_cells.txt \
	  OUT=$@.new,tools/eco_netlist.tcl,$(ECO_LAYOUT)/netlist.log)
	mv $@.new $@

# New cells placed around the locked start cells
$(ECO_LAYOUT)/placed.inputs: $(ECO)/eco.mk $(ECO)/common.tcl $(ECO_LAYOUT)/netlist.odb $(ECO)/place.tcl $(SDC_FILES) FORCE
	$(content_stamp)

$(ECO_LAYOUT)/placed.odb: $(ECO_LAYOUT)/placed.inputs
	$(call eco_session,DATABASE=$(ECO_LAYOUT)/netlist.odb START_CELLS=$(ECO_LAYOUT)/start_cells.txt SDC=$(FUNC_SDC) PLACE_DENSITY=$(ECO_PLACE_DENSITY) OUT=$@.new,\
	  $(ECO)/place.tcl,$(ECO_LAYOUT)/placed.log)
	mv $@.new $@

# New flops on the nearest leaf nets of the tree
$(ECO_LAYOUT)/clocked.inputs: $(ECO)/eco.mk $(ECO)/common.tcl $(ECO_LAYOUT)/placed.odb $(ECO)/clock.tcl flow/clock_nets.tcl FORCE
	$(content_stamp)

$(ECO_LAYOUT)/clocked.odb: $(ECO_LAYOUT)/clocked.inputs
	$(call eco_session,DATABASE=$(ECO_LAYOUT)/placed.odb START_CELLS=$(ECO_LAYOUT)/start_cells.txt FLOW_DIR=flow \
	  MAX_ADDED=12 MAX_SINKS=40 MAX_LEAF_DISTANCE=15 OUT=$@.new,$(ECO)/clock.tcl,$(ECO_LAYOUT)/clocked.log)
	mv $@.new $@

# New flops stitched into the chains
$(ECO_LAYOUT)/scan.inputs: $(ECO)/eco.mk $(ECO)/common.tcl $(ECO_LAYOUT)/clocked.odb $(LAYOUT)/chains.txt $(ECO)/scan.tcl FORCE
	$(content_stamp)

$(ECO_LAYOUT)/scan.odb: $(ECO_LAYOUT)/scan.inputs
	$(call eco_session,DATABASE=$(ECO_LAYOUT)/clocked.odb START_CHAINS=$(LAYOUT)/chains.txt \
	  CHAINS=$(ECO_LAYOUT)/chains.txt OUT=$@.new,$(ECO)/scan.tcl,$(ECO_LAYOUT)/scan.log)
	mv $@.new $@

# Timing repair on the new cells, at global route, and detailed routing
corner_libs_of = $(sort $(wildcard $(VIEWS)/$(1)/asap7sc7p5t_*.lib)) $(wildcard $(VIEWS)/$(1)/fake*.lib)
ECO_ROUTE_ENV = START_CELLS=$(ECO_LAYOUT)/start_cells.txt SDC=$(FUNC_SDC) FLOW_DIR=flow \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 TRUNK_ROUTING_TCL=tools/trunk_routing.tcl \
  REPAIR_OPTIONS_TCL=tools/eco_repair_options.tcl \
  LIBS_SS_aged='$(call corner_libs_of,SS_aged)' LIBS_SS='$(call corner_libs_of,SS)' LIBS_FF='$(call corner_libs_of,FF)'

$(ECO_LAYOUT)/route.inputs: $(ECO)/eco.mk $(ECO)/common.tcl $(ECO_LAYOUT)/scan.odb $(ECO)/route.tcl flow/clock_nets.tcl tools/trunk_routing.tcl \
    tools/eco_repair_options.tcl $(SDC_FILES) FORCE
	$(content_stamp)

$(ECO_LAYOUT)/routed.odb: $(ECO_LAYOUT)/route.inputs
	$(call eco_session,$(ECO_ROUTE_ENV) DATABASE=$(ECO_LAYOUT)/scan.odb REPAIRED=$(ECO_LAYOUT)/repaired.odb \
	  DRC_REPORT=$(abspath $(ECO_LAYOUT))/route_drc.rpt OUT=$@.new,$(ECO)/route.tcl,$(ECO_LAYOUT)/route.log)
	mv $@.new $@

# Global route and repair alone, for judging a change before detailed routing
eco-repaired:
	$(call eco_session,$(ECO_ROUTE_ENV) SKIP_DETAILED_ROUTE=1 DATABASE=$(ECO_LAYOUT)/scan.odb \
	  REPAIRED=$(ECO_LAYOUT)/repaired.odb OUT=/dev/null,$(ECO)/route.tcl,$(ECO_LAYOUT)/repaired.log)
	$(call eco_session,$(ECO_ROUTE_ENV) DATABASE=$(ECO_LAYOUT)/repaired.odb REPORT=$(abspath $(ECO_LAYOUT))/congestion.rpt,\
	  $(ECO)/congestion.tcl,$(ECO_LAYOUT)/congestion.log)
	grep -h "GRT-9011" $(ECO_LAYOUT)/congestion.log

# RELEASE 1.2 LAID OUT ANEW
# Where the ECO misses its bars, the patched synthesis goes through the whole
# release 1.1 flow, with the same floorplan, pins, constraints and scripts.
RELEASE_1_2_LAYOUT := $(BUILD)/release_1_2/layout
RELEASE_1_2 = NETLIST=$(ECO_NETLIST) LAYOUT=$(RELEASE_1_2_LAYOUT)
.PHONY: release-1.2-final

# Trunk nets that detailed routing took below M5 outside pin access, by the
# clock-layer check, are routed again on the routed database before fill.
$(RELEASE_1_2_LAYOUT)/trunk_faults.txt: $(RELEASE_1_2_LAYOUT)/route.def scripts/clock_layers.py
	python3 scripts/clock_layers.py --def $< $(addprefix --lef ,$(TECH_LEFS)) --clock clk --clock ctl_clk \
	  > $@.report || grep -q "^clock_layers: [0-9]* faults" $@.report
	sed -n 's/^FAULT trunk net \([^:]*\):.*/\1/p' $@.report | sort -u > $@

$(RELEASE_1_2_LAYOUT)/route_trunks.def: $(RELEASE_1_2_LAYOUT)/trunk_faults.txt eco/read_timeout/trunk_reroute.tcl
	if [ -s $< ]; then \
	  $(call eco_session,DATABASE=$(RELEASE_1_2_LAYOUT)/route.odb NETS=$< FLOW_DIR=flow MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	    TRUNK_ROUTING_TCL=tools/trunk_routing.tcl DRC_REPORT=$(abspath $(RELEASE_1_2_LAYOUT))/route_trunks_drc.rpt \
	    OUT=$(RELEASE_1_2_LAYOUT)/route_trunks.odb,eco/read_timeout/trunk_reroute.tcl,$(RELEASE_1_2_LAYOUT)/route_trunks.log); \
	else \
	  cp $(RELEASE_1_2_LAYOUT)/route.odb $(RELEASE_1_2_LAYOUT)/route_trunks.odb; \
	fi
	$(call write_def,$(RELEASE_1_2_LAYOUT)/route_trunks.odb,$@.new)
	mv $@.new $@

# Nets over the slew limit by extraction are repaired on the routed
# database, since the flow's repair judged them on global routes.
$(RELEASE_1_2_LAYOUT)/route_electrical.def: $(RELEASE_1_2_LAYOUT)/route_trunks.def eco/read_timeout/electrical.tcl $(SDC_FILES)
	$(call eco_session,DATABASE=$(RELEASE_1_2_LAYOUT)/route_trunks.odb SDC=$(FUNC_SDC) MAX_SLEW=70 MARGIN=0 REPAIR_MARGIN=10 SPEF=$(abspath $(RELEASE_1_2_LAYOUT))/route_electrical.spef \
	  RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DRC_REPORT=$(abspath $(RELEASE_1_2_LAYOUT))/route_electrical_drc.rpt \
	  LIBS_SS_aged='$(call corner_libs_of,SS_aged)' LIBS_SS='$(call corner_libs_of,SS)' LIBS_FF='$(call corner_libs_of,FF)' \
	  OUT=$(RELEASE_1_2_LAYOUT)/route_electrical.odb,eco/read_timeout/electrical.tcl,$(RELEASE_1_2_LAYOUT)/route_electrical.log)
	grep -h "FLW-0979\|FLW-0980" $(RELEASE_1_2_LAYOUT)/route_electrical.log | cut -c1-200
	$(call write_def,$(RELEASE_1_2_LAYOUT)/route_electrical.odb,$@.new)
	mv $@.new $@

release-1.2-final: $(ECO_NETLIST)
	$(MAKE) --no-print-directory route $(RELEASE_1_2)
	$(MAKE) --no-print-directory $(RELEASE_1_2_LAYOUT)/route_electrical.def $(RELEASE_1_2)
	$(MAKE) --no-print-directory final $(RELEASE_1_2) FINAL_START=$(RELEASE_1_2_LAYOUT)/route_electrical

# METAL-ONLY ECO
# Not part of 'make final'. ECO names an edit list and ECO_START the routed,
# filled DEF that it applies to; the results go to build/eco/NAME. Only the
# edited nets are routed, every other net held, and their wiring is spliced
# into a copy of the start. Trunk nets that the clock-layer check faults
# then get a second held pass on the trunk reroute's layers: the trunk
# reroute itself moves neighbours (run metal-eco-1).
ECO_START ?= $(LAYOUT)/final.def
ECO_NAME = $(basename $(notdir $(ECO)))
ECO_DIR = $(BUILD)/eco/$(ECO_NAME)
ECO_LEFS = $(addprefix --lef ,$(TECH_LEFS))
ECO_ENV = FLOW_DIR=flow MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 TRUNK_ROUTING_TCL=tools/trunk_routing.tcl \
  METAL_ECO_TCL=tools/metal_eco.tcl
ECO_CLOCKS = --clock clk --clock ctl_clk

# Milliseconds since t, as a line of the record
eco_time = echo "  $(1): $$(( ($$(date +%s%N) - t) / 1000000 )) ms" >> $(ECO_DIR)/record.txt

# Checks of a DEF, with its netlist and database: DEF, NAME
eco_check = $(call pnr_session,DEF=$(1) METAL_ECO_TCL=tools/metal_eco.tcl \
  ANTENNA_REPORT=$(abspath $(ECO_DIR))/$(2)_antenna.rpt DRC_REPORT=$(abspath $(ECO_DIR))/$(2)_drc.rpt \
  NETLIST=$(ECO_DIR)/$(2).v DATABASE=$(ECO_DIR)/$(2).odb,flow/metal_eco_check.tcl,$(ECO_DIR)/$(2)_check.log); \
  grep -h "FLW-0965\|DRT-9801" $(ECO_DIR)/$(2)_check.log | cut -c1-240 | sed 's/^/  $(2): /' >> $(ECO_DIR)/record.txt

# The flow's GDS merge of a DEF, with a technology file made for the DEF's
# own folder, since it finds the LEFs relative to the DEF: DEF, GDS
ECO_KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
eco_merge = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(dir $(2))klayout.lyt --lef-files $(ECO_KLAYOUT_LEFS) --reference-dir $(dir $(1)); \
  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=margam_te -rd in_def=$(1) -rd in_files="$(ECO_CELL_GDS)" \
  -rd seal_file= -rd out_file=$(dir $(2))merged.gds -rd tech_file=$(dir $(2))klayout.lyt -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py > $(dir $(2))merge.log 2>&1 || (tail -20 $(dir $(2))merge.log; exit 1); \
  mv $(dir $(2))merged.gds $(2)

.PHONY: eco eco-merge-check
eco: $(ECO_DIR)/final.gds

# The start and the edit list enter by content and not as targets, so that
# the stage never starts the layout flow.
ECO_SOURCES = $(ECO) $(ECO_START) flow/metal_eco.tcl flow/metal_eco_check.tcl flow/logic_netlist.tcl flow/route_prepare.tcl \
  flow/clock_nets.tcl scripts/metal_eco.py scripts/clock_layers.py \
  tools/metal_eco.tcl tools/trunk_routing.tcl tools/layout.mk

$(BUILD)/eco/$(ECO_NAME).inputs: FORCE
	$(if $(ECO),,$(error ECO names the edit list))
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/final.def: $(BUILD)/eco/$(ECO_NAME).inputs
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	echo "metal-only ECO $(ECO) on $(ECO_START), $$(date -u +%FT%TZ)" > $(ECO_DIR)/record.txt
	python3 scripts/metal_eco.py edits --def $(ECO_START) $(ECO_LEFS) --edits $(ECO) --out $(ECO_DIR)/edits.txt \
	  --nets $(ECO_DIR)/nets.txt | sed 's/^/  /' | tee -a $(ECO_DIR)/record.txt
	t=$$(date +%s%N); $(call pnr_session,DEF=$(ECO_START) EDITS=$(ECO_DIR)/edits.txt $(ECO_ENV) \
	  DRC_REPORT=$(abspath $(ECO_DIR))/route_drc.rpt OUT=$(ECO_DIR)/routed.def,flow/metal_eco.tcl,$(ECO_DIR)/route.log); \
	  $(call eco_time,route session)
	grep -h "FLW-095[78]\|LPN-0001.*route:" $(ECO_DIR)/route.log | cut -c1-240 | sed 's/^/  route: /' >> $(ECO_DIR)/record.txt
	echo "  route: $$(grep -c 'violation type' $(ECO_DIR)/route_drc.rpt || true) violations left by the detailed route" \
	  >> $(ECO_DIR)/record.txt
	t=$$(date +%s%N); python3 scripts/metal_eco.py splice --start $(ECO_START) --routed $(ECO_DIR)/routed.def \
	  --nets $(ECO_DIR)/nets.txt --out $(ECO_DIR)/spliced.def; $(call eco_time,splice)
	t=$$(date +%s%N); python3 scripts/metal_eco.py compare --start $(ECO_START) --edited $(ECO_DIR)/spliced.def \
	  --nets $(ECO_DIR)/nets.txt --routed $(ECO_DIR)/routed.def > $(ECO_DIR)/compare.txt || (cat $(ECO_DIR)/compare.txt; exit 1); \
	  $(call eco_time,compare)
	sed -n '3,$$p' $(ECO_DIR)/compare.txt | cut -c1-240 | sed 's/^/  /' >> $(ECO_DIR)/record.txt
	python3 scripts/clock_layers.py --def $(ECO_DIR)/spliced.def $(ECO_LEFS) $(ECO_CLOCKS) > $(ECO_DIR)/trunk_faults.report \
	  || grep -q "^clock_layers: [0-9]* faults" $(ECO_DIR)/trunk_faults.report
	sed -n 's/^FAULT trunk net \([^:]*\):.*/\1/p' $(ECO_DIR)/trunk_faults.report | sort -u > $(ECO_DIR)/trunk_faults.txt
	echo "  trunk faults: $$(wc -l < $(ECO_DIR)/trunk_faults.txt) nets" >> $(ECO_DIR)/record.txt
	if [ -s $(ECO_DIR)/trunk_faults.txt ]; then \
	  t=$$(date +%s%N); \
	  : > $(ECO_DIR)/no_edits.txt; \
	  $(call pnr_session,DEF=$(ECO_DIR)/spliced.def EDITS=$(ECO_DIR)/no_edits.txt TRUNKS=$(ECO_DIR)/trunk_faults.txt \
	    $(ECO_ENV) DRC_REPORT=$(abspath $(ECO_DIR))/trunks_drc.rpt OUT=$(ECO_DIR)/trunks.def,flow/metal_eco.tcl,$(ECO_DIR)/trunks.log); \
	  python3 scripts/metal_eco.py splice --start $(ECO_DIR)/spliced.def --routed $(ECO_DIR)/trunks.def \
	    --nets $(ECO_DIR)/trunk_faults.txt --out $(ECO_DIR)/final.def.new; \
	  sort -u $(ECO_DIR)/nets.txt $(ECO_DIR)/trunk_faults.txt > $(ECO_DIR)/rerouted_nets.txt; \
	  python3 scripts/metal_eco.py compare --start $(ECO_START) --edited $(ECO_DIR)/final.def.new \
	    --nets $(ECO_DIR)/rerouted_nets.txt > $(ECO_DIR)/compare_trunks.txt || (cat $(ECO_DIR)/compare_trunks.txt; exit 1); \
	  echo "  trunk reroute: $$(grep -c 'violation type' $(ECO_DIR)/trunks_drc.rpt || true) violations left" >> $(ECO_DIR)/record.txt; \
	  sed -n '3,$$p' $(ECO_DIR)/compare_trunks.txt | cut -c1-240 | sed 's/^/  after the trunk reroute: /' >> $(ECO_DIR)/record.txt; \
	  $(call eco_time,trunk reroute); \
	else \
	  cp $(ECO_DIR)/spliced.def $(ECO_DIR)/final.def.new; \
	fi
	python3 scripts/clock_layers.py --def $(ECO_DIR)/final.def.new $(ECO_LEFS) $(ECO_CLOCKS) > $(ECO_DIR)/clock_layers.txt \
	  || (tail -5 $(ECO_DIR)/clock_layers.txt; exit 1)
	tail -n 1 $(ECO_DIR)/clock_layers.txt | sed 's/^/  /' >> $(ECO_DIR)/record.txt
	t=$$(date +%s%N); $(call eco_check,$(ECO_DIR)/final.def.new,final); $(call eco_time,check session)
	mv $(ECO_DIR)/final.def.new $@

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def
	t=$$(date +%s%N); $(call eco_merge,$<,$@); $(call eco_time,GDS merge)
	cat $(ECO_DIR)/record.txt

# The merge above on the start DEF, against the flow's own GDS of it; only
# the dates in the stream may differ.
eco-merge-check:
	mkdir -p $(BUILD)/eco/merge_check
	$(call eco_merge,$(ECO_START),$(BUILD)/eco/merge_check/start.gds)
	python3 scripts/metal_eco.py gds $(BUILD)/eco/merge_check/start.gds $(dir $(ECO_START))final.gds

# TRIAL EDIT
# The inverter pair of the spare cluster nearest an input pin with setup and
# hold to spare on the start layout, as an edit list for 'make eco'.
ECO_TRIAL := $(BUILD)/eco/spare_trial.eco
ECO_TRIAL_SOURCES = $(ECO_START) $(VIEWS)/manifest.json $(FUNC_SDC) flow/spare_slack.tcl flow/routed_session.tcl \
  scripts/spare_trial.py

$(BUILD)/eco/spare_slack.inputs: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_TRIAL_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TRIAL): $(BUILD)/eco/spare_slack.inputs
	$(call pnr_session,DEF=$(ECO_START) LIBS_SS_aged='$(call corner_libs,SS_aged)' LIBS_SS='$(call corner_libs,SS)' \
	  LIBS_FF='$(call corner_libs,FF)' \
	  RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$(abspath $(BUILD))/eco/spare_slack.spef RADIUS=5 \
	  REPORT=$(BUILD)/eco/spare_slack.txt,flow/spare_slack.tcl,$(BUILD)/eco/spare_slack.log)
	python3 scripts/spare_trial.py --report $(BUILD)/eco/spare_slack.txt --out $@

.PHONY: eco-trial-edits
eco-trial-edits: $(ECO_TRIAL)

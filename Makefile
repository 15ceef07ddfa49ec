SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build
VIEWS := $(BUILD)/views
NETLIST := $(BUILD)/synth/margam_te.v
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
LAYOUT := $(BUILD)/layout
THREADS := 8
CONFIG := signoff/margam_te_1ghz.toml
MISSION_CONFIG := signoff/margam_te.toml
# The freeze netlist (release 1.4's synthesized netlist) sizes the die at 53%
# starting utilization; it moves together with the area in flow/floorplan.py.
FROZEN_DIE := 274.86,137.43

# The last repair stage on the routed database, where fill and the final
# report start
FINAL_START := $(LAYOUT)/route_slew

.PHONY: all views synth floorplan place cts route final picture handoff handoff-check model bench check signoff clean ci \
  ci-function ci-mutants ci-flow ci-equivalence ci-model FORCE
all: place

# Rewrites a list of its prerequisites' digests only when one of them changes,
# so that a stage that depends on the list runs again on content alone.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include $(wildcard tools/*.mk)

# VIEWS
views: $(VIEWS)/manifest.json

$(VIEWS)/manifest.json: flow/views.py
	python3 flow/views.py --out $(VIEWS) --jobs 4

# SYNTHESIS
synth: $(NETLIST)

# FLOORPLAN AND PLACEMENT
OPENROAD_ENV = LEFS='$(TECH_LEFS)' LIBS='$(AGED_LIBS)' SDC=$(FUNC_SDC)

floorplan: $(LAYOUT)/floorplan.def

place: $(LAYOUT)/placed.checked $(LAYOUT)/placed.png

$(LAYOUT)/placed.checked: $(LAYOUT)/placed.def flow/check_placed.tcl
	$(OPENROAD_ENV) DEF=$< openroad -exit -no_splash -threads 4 flow/check_placed.tcl | tee $(LAYOUT)/check_placed.log
	touch $@

$(LAYOUT)/placed.png: $(LAYOUT)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS='$(TECH_LEFS)' DEF=$< IMAGE=$@ \
	  openroad -exit -no_splash flow/picture.tcl > $(LAYOUT)/picture.log 2>&1

# CLOCK TREE, ROUTING AND FINAL LAYOUT
cts: $(LAYOUT)/cts.def

route: $(LAYOUT)/route.def

final: $(LAYOUT)/final.def $(LAYOUT)/final.png $(LAYOUT)/clock_layers.txt $(LAYOUT)/spare_report.txt

# Trunk nets that detailed routing took below M5 away from pin access, by the
# clock-layer check, are routed again on M6 and M7 on the routed database.
$(LAYOUT)/trunks.inputs: $(LAYOUT)/route.def scripts/clock_layers.py flow/trunk_reroute.tcl flow/clock_nets.tcl \
    tools/trunk_routing.tcl FORCE
	$(content_stamp)

$(LAYOUT)/route_trunks.def: $(LAYOUT)/trunks.inputs
	python3 scripts/clock_layers.py --def $(LAYOUT)/route.def $(addprefix --lef ,$(TECH_LEFS)) --clock clk --clock ctl_clk \
	  > $(LAYOUT)/trunk_faults.report || grep -q "^clock_layers: [0-9]* faults" $(LAYOUT)/trunk_faults.report
	sed -n 's/^FAULT trunk net \([^:]*\):.*/\1/p' $(LAYOUT)/trunk_faults.report | sort -u > $(LAYOUT)/trunk_faults.txt
	if [ -s $(LAYOUT)/trunk_faults.txt ]; then \
	  $(call pnr_session,DATABASE=$(LAYOUT)/route.odb NETS=$(LAYOUT)/trunk_faults.txt FLOW_DIR=flow MIN_ROUTING_LAYER=M2 \
	    MAX_ROUTING_LAYER=M7 TRUNK_ROUTING_TCL=tools/trunk_routing.tcl DRC_REPORT=$(abspath $(LAYOUT))/route_trunks_drc.rpt \
	    OUT=$(LAYOUT)/route_trunks.odb,flow/trunk_reroute.tcl,$(LAYOUT)/route_trunks.log); \
	else \
	  cp $(LAYOUT)/route.odb $(LAYOUT)/route_trunks.odb; \
	fi
	echo "  trunk reroute: $$(wc -l < $(LAYOUT)/trunk_faults.txt) nets" >> $(LAYOUT)/RUNS.txt
	$(call write_def,$(LAYOUT)/route_trunks.odb,$@.new)
	mv $@.new $@

# Nets whose extracted slew comes near the limit are repaired on the routed
# database, since the flow's repair judged them on global routes.
$(LAYOUT)/electrical.inputs: $(LAYOUT)/route_trunks.def flow/electrical.tcl flow/routed_session.tcl $(SDC_FILES) FORCE
	$(content_stamp)

$(LAYOUT)/route_electrical.def: $(LAYOUT)/electrical.inputs
	$(call pnr_session,DATABASE=$(LAYOUT)/route_trunks.odb MAX_SLEW=70 MARGIN=0 REPAIR_MARGIN=10 \
	  SPEF=$(abspath $(LAYOUT))/route_electrical.spef RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  DRC_REPORT=$(abspath $(LAYOUT))/route_electrical_drc.rpt \
	  LIBS_SS_aged='$(call corner_libs,SS_aged)' LIBS_SS='$(call corner_libs,SS)' LIBS_FF='$(call corner_libs,FF)' \
	  OUT=$(LAYOUT)/route_electrical.odb,flow/electrical.tcl,$(LAYOUT)/route_electrical.log)
	grep -h "FLW-0979\|FLW-0980" $(LAYOUT)/route_electrical.log | cut -c1-200 | sed 's/^/  electrical: /' >> $(LAYOUT)/RUNS.txt
	$(call write_def,$(LAYOUT)/route_electrical.odb,$@.new)
	mv $@.new $@

# Hold at FF on the routed database: delay cells in front of each endpoint
# under TARGET ps, the command skid's spare entry first among them, with
# CELL_DELAY ps as the cell's slow delay for the setup guard.
HOLD_ECO = TARGET=18 SETUP_FLOOR=10 CELL_DELAY=40 ROUNDS=3 DELAY_CELL=HB1xp67_ASAP7_75t_R

$(LAYOUT)/hold.settings: FORCE
	@mkdir -p $(dir $@)
	@echo '$(HOLD_ECO)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT)/hold.inputs: $(LAYOUT)/route_electrical.def $(LAYOUT)/hold.settings flow/hold_eco.tcl flow/routed_session.tcl \
    $(SDC_FILES) FORCE
	$(content_stamp)

$(LAYOUT)/route_hold.def: $(LAYOUT)/hold.inputs
	$(call pnr_session,DATABASE=$(LAYOUT)/route_electrical.odb $(HOLD_ECO) \
	  SPEF=$(abspath $(LAYOUT))/route_hold.spef RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  DRC_REPORT=$(abspath $(LAYOUT))/route_hold_drc.rpt \
	  LIBS_SS_aged='$(call corner_libs,SS_aged)' LIBS_SS='$(call corner_libs,SS)' LIBS_FF='$(call corner_libs,FF)' \
	  OUT=$(LAYOUT)/route_hold.odb,flow/hold_eco.tcl,$(LAYOUT)/route_hold.log)
	grep -h "FLW-099[0-5]" $(LAYOUT)/route_hold.log | cut -c1-240 | sed 's/^/  hold ECO: /' >> $(LAYOUT)/RUNS.txt
	$(call write_def,$(LAYOUT)/route_hold.odb,$@.new)
	mv $@.new $@

# The electrical repair once more, on the hold stage's extracted result, for
# nets that a delay cell took over the limit. A repair on estimated wires
# before the delay cells are legalized buffered nets that met the limit, and
# in the register unit's channel between the towers, legalized at over 90%,
# its buffers landed up to 17 um from their drivers.
SLEW_ECO = MAX_SLEW=70 MARGIN=0 REPAIR_MARGIN=10

$(LAYOUT)/slew.settings: FORCE
	@mkdir -p $(dir $@)
	@echo '$(SLEW_ECO)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT)/slew.inputs: $(LAYOUT)/route_hold.def $(LAYOUT)/slew.settings flow/electrical.tcl flow/routed_session.tcl \
    $(SDC_FILES) FORCE
	$(content_stamp)

$(LAYOUT)/route_slew.def: $(LAYOUT)/slew.inputs
	$(call pnr_session,DATABASE=$(LAYOUT)/route_hold.odb $(SLEW_ECO) \
	  SPEF=$(abspath $(LAYOUT))/route_slew.spef RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  DRC_REPORT=$(abspath $(LAYOUT))/route_slew_drc.rpt \
	  LIBS_SS_aged='$(call corner_libs,SS_aged)' LIBS_SS='$(call corner_libs,SS)' LIBS_FF='$(call corner_libs,FF)' \
	  OUT=$(LAYOUT)/route_slew.odb,flow/electrical.tcl,$(LAYOUT)/route_slew.log)
	grep -h "FLW-0979\|FLW-0980" $(LAYOUT)/route_slew.log | cut -c1-200 | sed 's/^/  slew after hold: /' >> $(LAYOUT)/RUNS.txt
	$(call write_def,$(LAYOUT)/route_slew.odb,$@.new)
	mv $@.new $@

$(LAYOUT)/final.png: $(LAYOUT)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS='$(TECH_LEFS)' DEF=$< IMAGE=$@ \
	  openroad -exit -no_splash flow/picture.tcl > $(LAYOUT)/final_picture.log 2>&1

# The README's picture of the released layout, at 0.5 um a pixel. The
# layout enters as a file, so that the picture never starts a layout flow.
picture: flow/picture.tcl scripts/spare_picture.py
	QT_QPA_PLATFORM=offscreen RESOLUTION=0.5 LEFS='$(TECH_LEFS)' DEF=$(LAYOUT)/final.def IMAGE=doc/layout.png \
	  openroad -exit -no_splash flow/picture.tcl > $(LAYOUT)/doc_picture.log 2>&1
	python3 scripts/spare_picture.py --def $(LAYOUT)/final.def $(addprefix --lef ,$(TECH_LEFS)) --out doc/spares.png

# Spare clusters of the final layout; fails on a spare wired into the logic
$(LAYOUT)/spare_report.txt: $(LAYOUT)/final.def $(LAYOUT)/floorplan/floorplan.json scripts/spare_report.py \
    scripts/spare_names.py
	python3 scripts/spare_report.py --def $< $(addprefix --lef ,$(TECH_LEFS)) \
	  --floorplan $(LAYOUT)/floorplan/floorplan.json > $@.new || (tail -20 $@.new; exit 1)
	mv $@.new $@

# Clock trunk wire by layer; fails on trunk wire below M5
$(LAYOUT)/clock_layers.txt: $(LAYOUT)/final.def scripts/clock_layers.py
	python3 scripts/clock_layers.py --def $< $(addprefix --lef ,$(TECH_LEFS)) --clock clk --clock ctl_clk \
	  > $@.new
	mv $@.new $@

# CELL CLASSES
# Reads the stage databases that the layout left as they are, so that the
# report never starts the layout flow.
LAYOUT_STAGES := floorplan global_place placed cts route final

.PHONY: cells
cells:
	python3 scripts/cell_classes.py $(foreach stage,$(LAYOUT_STAGES),--stage $(stage)=$(LAYOUT)/$(stage).def) \
	  --netlist $(NETLIST) --rules $(dir $(NETLIST))design_rules.txt $(addprefix --lef ,$(TECH_LEFS)) \
	  > $(LAYOUT)/cell_classes.txt.new
	mv $(LAYOUT)/cell_classes.txt.new $(LAYOUT)/cell_classes.txt

# MODELS
model:
	$(MAKE) -C model/murphi

# HAND-OFF
# Built from the layout that 'make final' left. The layout and the views
# enter by content and not as targets, so that a hand-off never starts the
# layout flow or rebuilds the views. The constraint sessions run on OpenROAD,
# sign-off's timer, since the router picks other reference registers; every
# other session runs on the router.
HANDOFF_LAYOUT := $(LAYOUT)
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := SS_aged SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SOURCES = $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_LAYOUT)/chains.txt $(HANDOFF_LAYOUT)/clock_layers.txt \
  $(VIEWS)/manifest.json
HANDOFF_ENV = LEFS='$(TECH_LEFS)' DEF=$(HANDOFF_LAYOUT)/final.def
HANDOFF_SPEF := $(HANDOFF)/margam_te.spef
MODEL_WRITER = $(PNR)
corner_libs = $(sort $(wildcard $(VIEWS)/$(1)/asap7sc7p5t_*.lib)) $(wildcard $(VIEWS)/$(1)/fake*.lib)

# Setup is reported at the aged corner and hold at the fresh ones.
CHECK_SS_aged := setup
CHECK_SS := hold
CHECK_TT := none
CHECK_FF := hold

$(HANDOFF_WORK)/layout.stamp: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(HANDOFF_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/margam_te.gds: $(HANDOFF_WORK)/layout.stamp
	@mkdir -p $(dir $@)
	cp $(HANDOFF_LAYOUT)/final.gds $@

$(HANDOFF)/reports/clock_layers.txt: $(HANDOFF_WORK)/layout.stamp
	@mkdir -p $(dir $@)
	cp $(HANDOFF_LAYOUT)/clock_layers.txt $@

$(HANDOFF)/views/manifest.json: $(HANDOFF_WORK)/layout.stamp flow/views.py
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp flow/views.py $(dir $@)
	cp -r $(addprefix $(VIEWS)/,$(HANDOFF_CORNERS)) $(dir $@)
	cp $(VIEWS)/manifest.json $@

# Abstract and netlist on the router. The router's own extraction stays in
# the work folder for comparison only.
$(HANDOFF_WORK)/abstract.lef $(HANDOFF)/margam_te.v $(HANDOFF_WORK)/router.spef &: $(HANDOFF_WORK)/layout.stamp \
    flow/handoff_export.tcl flow/logic_netlist.tcl
	@mkdir -p $(HANDOFF)
	$(HANDOFF_ENV) ABSTRACT=$(HANDOFF_WORK)/abstract.lef NETLIST=$(HANDOFF)/margam_te.v SPEF=$(HANDOFF_WORK)/router.spef \
	  RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(PNR) -exit -no_splash -threads $(THREADS) flow/handoff_export.tcl > $(HANDOFF_WORK)/export.log 2>&1

# One extraction, which serves every corner, on OpenROAD as sign-off extracts
$(HANDOFF_SPEF): $(HANDOFF_WORK)/layout.stamp flow/handoff_extract.tcl
	@mkdir -p $(HANDOFF)
	$(HANDOFF_ENV) SPEF=$@ RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  openroad -exit -no_splash -threads $(THREADS) flow/handoff_extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1

$(HANDOFF)/margam_te.lef: $(HANDOFF_WORK)/abstract.lef scripts/handoff_lef.py
	python3 scripts/handoff_lef.py --raw $< --out $@ | tee $(HANDOFF_WORK)/lef.log

$(HANDOFF)/margam_te_scan.txt: $(HANDOFF)/margam_te.v $(HANDOFF_WORK)/layout.stamp scripts/scan_description.py
	python3 scripts/scan_description.py --netlist $< --chains $(HANDOFF_LAYOUT)/chains.txt --lef $(TECH_LEFS) --out $@ \
	  | tee $(HANDOFF_WORK)/scan.log

# One corner and one mode a session: the constraints with their reference
# registers on OpenROAD, and the reports and port slews on the router
define handoff_timing
$(HANDOFF_WORK)/$(1)_$(2)/arrivals.txt: $(HANDOFF)/margam_te.v $(HANDOFF_SPEF) flow/handoff_constraints.tcl \
    flow/reference_registers.tcl scripts/handoff_liberty.py $(SDC_FILES)
	@mkdir -p $$(dir $$@)
	LEFS='$(TECH_LEFS)' LIBS='$(call corner_libs,$(1))' NETLIST=$(HANDOFF)/margam_te.v TOP=margam_te \
	  SPEF=$(HANDOFF_SPEF) ROOT=$(CURDIR) SDC=constraints/$(2).sdc WORK=$$(dir $$@) \
	  openroad -exit -no_splash -threads $(THREADS) flow/handoff_constraints.tcl > $$(dir $$@)constraints.log 2>&1

$(HANDOFF_WORK)/$(1)_$(2)/slews.txt: $(HANDOFF_SPEF) flow/handoff_timing.tcl $(SDC_FILES)
	@mkdir -p $$(dir $$@)
	$(HANDOFF_ENV) LIBS='$(call corner_libs,$(1))' SPEF=$(HANDOFF_SPEF) SDC=constraints/$(2).sdc CORNER=$(1) \
	  MODE=$(2) WORK=$$(dir $$@) CHECK=$(CHECK_$(1)) REPORT=$$(dir $$@)timing.rpt \
	  $(PNR) -exit -no_splash -threads $(THREADS) flow/handoff_timing.tcl > $$(dir $$@)session.log 2>&1

$(HANDOFF)/reports/$(CHECK_$(1))_$(1)_$(2).rpt: $(HANDOFF_WORK)/$(1)_$(2)/slews.txt
	@mkdir -p $$(dir $$@)
	cp $$(dir $$<)timing.rpt $$@

$(HANDOFF)/sdc/margam_te_$(2)_$(1).sdc $(HANDOFF)/sdc/margam_te_model_$(2)_$(1).sdc &: \
    $(HANDOFF_WORK)/$(1)_$(2)/arrivals.txt $(HANDOFF_WORK)/$(1)_$(2)/slews.txt scripts/handoff_sdc.py
	@mkdir -p $(HANDOFF)/sdc
	python3 scripts/handoff_sdc.py --written $$(dir $$<)written.sdc --arrivals $$< --mode $(2) --corner $(1) \
	  --out $(HANDOFF)/sdc/margam_te_$(2)_$(1).sdc \
	  --slews $$(dir $$<)slews.txt --model-out $(HANDOFF)/sdc/margam_te_model_$(2)_$(1).sdc \
	  | tee $$(dir $$<)resolve.log

# Timing model of the mode, one corner a session, from constraints whose
# driving cells are replaced by the slews that they gave. MODEL_WRITER=openroad
# writes it with OpenROAD instead, which leaves the timing derates out of the
# model (runs/handoff-2.rst); give such a trial its own HANDOFF and HANDOFF_WORK.
$(HANDOFF)/liberty/margam_te_$(2)_$(1).lib: $(HANDOFF)/sdc/margam_te_model_$(2)_$(1).sdc $(HANDOFF_SPEF) \
    flow/handoff_model.tcl
	@mkdir -p $$(dir $$@) $(HANDOFF_WORK)/model_$(2)_$(1)
	$(HANDOFF_ENV) LIBS='$(call corner_libs,$(1))' SPEF=$(HANDOFF_SPEF) SDC=$$< CORNER=$(1) MODE=$(2) MODEL=$$@ \
	  $(MODEL_WRITER) -exit -no_splash -threads $(THREADS) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$(2)_$(1)/session.log 2>&1
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_timing,$(corner),$(mode)))))

HANDOFF_FILES = $(addprefix $(HANDOFF)/,margam_te.gds margam_te.lef margam_te.v margam_te.spef margam_te_scan.txt \
    views/manifest.json reports/clock_layers.txt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/liberty/margam_te_$(mode)_$(corner).lib \
    $(HANDOFF)/sdc/margam_te_$(mode)_$(corner).sdc $(HANDOFF)/sdc/margam_te_model_$(mode)_$(corner).sdc \
    $(if $(filter-out none,$(CHECK_$(corner))),$(HANDOFF)/reports/$(CHECK_$(corner))_$(corner)_$(mode).rpt)))

# The manifest is written again on every call, since the commit can change
# without any file changing. Models and constraints that an older set named
# otherwise are removed first, so that the manifest lists this set alone.
HANDOFF_STALE = $(filter-out $(HANDOFF_FILES),$(wildcard $(HANDOFF)/liberty/* $(HANDOFF)/sdc/*))

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	$(if $(HANDOFF_STALE),rm $(HANDOFF_STALE))
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --out $@

handoff: $(HANDOFF)/MANIFEST.txt

# Reads every view back; fails on a mismatch or on anything it cannot read.
handoff-check: handoff
	python3 scripts/check_handoff.py --handoff $(HANDOFF) --def $(HANDOFF_LAYOUT)/final.def --work $(HANDOFF_WORK)/check \
	  --libs $(foreach corner,$(HANDOFF_CORNERS),'$(corner)=$(VIEWS)/$(corner)/*.lib') --timer $(PNR) --jobs 4

# CHECKS
check: $(LAYOUT)/placed.checked
	python3 scripts/check_floorplan.py --def $(LAYOUT)/placed.def --netlist $(NETLIST) \
	  --floorplan $(LAYOUT)/floorplan/floorplan.json --config flow/config.mk --pdn flow/pdn.tcl \
	  --chains $(LAYOUT)/chains.txt --frozen-die $(FROZEN_DIE)
	python3 scripts/spare_report.py --def $(LAYOUT)/placed.def $(addprefix --lef ,$(TECH_LEFS)) \
	  --floorplan $(LAYOUT)/floorplan/floorplan.json --before-tree
	python3 -m pytest -q tests

# SIGN-OFF
# The command on the 1 GHz grade and on the mission's limits, then the
# project's own checks on the final netlist; each runs whatever the others
# give. SIGNOFF_FLAGS passes --record or --release.
signoff: final
	status=0; signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(MISSION_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks SCAN_NETLIST=$(LAYOUT)/final.v X_NETLISTS="$(LAYOUT)/final.v $(NETLIST)" \
	  VT_DESIGN=$(LAYOUT)/final.def || status=1; \
	exit $$status

# CI
# Every step runs even after one fails, and the last line counts them.
CI_STEPS := ci-function ci-mutants ci-flow ci-equivalence ci-model
CI_BACKGROUND := ci-function ci-mutants

# The configuration names the derived views, so they must exist first.
ci-function: $(VIEWS)/manifest.json
	signoff run $(CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff/function

ci-mutants: $(VIEWS)/manifest.json
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

ci-flow: $(LAYOUT)/placed.checked
	python3 scripts/check_floorplan.py --def $(LAYOUT)/placed.def --netlist $(NETLIST) \
	  --floorplan $(LAYOUT)/floorplan/floorplan.json --config flow/config.mk --pdn flow/pdn.tcl \
	  --chains $(LAYOUT)/chains.txt --frozen-die $(FROZEN_DIE)
	python3 scripts/spare_report.py --def $(LAYOUT)/placed.def $(addprefix --lef ,$(TECH_LEFS)) \
	  --floorplan $(LAYOUT)/floorplan/floorplan.json --before-tree
	signoff run $(CONFIG) --early $(LAYOUT)/placed.def --out $(BUILD)/signoff/early

ci-equivalence: place
	$(MAKE) equivalence-placed

# The model's and the scripts' unit tests
ci-model:
	python3 -m pytest -q -p no:cacheprovider tests

# The function and mutant checks, which build the bench, run beside the
# flow's steps, each with its own log. Every step's line gives its wall time.
ci: $(VIEWS)/manifest.json
	@mkdir -p $(BUILD)/ci; jobs=""; \
	for step in $(CI_BACKGROUND); do \
	  ( start=$$(date +%s); status=0; \
	    $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1 || status=$$?; \
	    echo $$(( $$(date +%s) - start )) > $(BUILD)/ci/$$step.seconds; exit $$status ) & \
	  jobs="$$jobs $$step:$$!"; \
	done; \
	passed=0; failed=0; \
	for step in $(filter-out $(CI_BACKGROUND),$(CI_STEPS)); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=failed; fi; \
	  echo "CI step $$step $$result, $$(( $$(date +%s) - start )) s"; \
	done; \
	for job in $$jobs; do \
	  step=$${job%%:*}; \
	  if wait $${job##*:}; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=failed; fi; \
	  cat $(BUILD)/ci/$$step.log; \
	  echo "CI step $$step $$result, $$(cat $(BUILD)/ci/$$step.seconds) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The run list in the layout folder is kept.
clean:
	rm -rf $(BUILD)/views $(BUILD)/synth $(BUILD)/signoff $(BUILD)/handoff $(BUILD)/handoff_work
	$(MAKE) -C model/murphi clean
	[ ! -d $(LAYOUT) ] || find $(LAYOUT) -mindepth 1 -maxdepth 1 ! -name RUNS.txt -exec rm -rf {} +

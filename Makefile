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
CONFIG := signoff/margam_te.toml

.PHONY: all views synth floorplan place cts route final model bench check signoff clean ci ci-function ci-flow ci-equivalence FORCE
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

final: $(LAYOUT)/final.def $(LAYOUT)/final.png $(LAYOUT)/clock_layers.txt

$(LAYOUT)/final.png: $(LAYOUT)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS='$(TECH_LEFS)' DEF=$< IMAGE=$@ \
	  openroad -exit -no_splash flow/picture.tcl > $(LAYOUT)/final_picture.log 2>&1

# Clock trunk wire by layer; fails on trunk wire below M5
$(LAYOUT)/clock_layers.txt: $(LAYOUT)/final.def scripts/clock_layers.py
	python3 scripts/clock_layers.py --def $< $(addprefix --lef ,$(TECH_LEFS)) --clock clk --clock ctl_clk \
	  > $@.new
	mv $@.new $@

# MODELS
model:
	$(MAKE) -C model/murphi

# CHECKS
check: $(LAYOUT)/placed.checked
	python3 scripts/check_floorplan.py --def $(LAYOUT)/placed.def --netlist $(NETLIST) \
	  --floorplan $(LAYOUT)/floorplan/floorplan.json --config flow/config.mk --pdn flow/pdn.tcl \
	  --chains $(LAYOUT)/chains.txt
	python3 -m pytest -q tests

# SIGN-OFF
# The command first, then the project's own checks on the final netlist; both
# run whatever the other gives.
signoff: final
	status=0; signoff run $(CONFIG) || status=1; \
	$(MAKE) own-checks SCAN_NETLIST=$(LAYOUT)/final.v X_NETLISTS="$(LAYOUT)/final.v $(NETLIST)" \
	  VT_DESIGN=$(LAYOUT)/final.def || status=1; \
	exit $$status

# CI
# Every step runs even after one fails, and the last line counts them.
CI_STEPS := ci-function ci-flow ci-equivalence

# The configuration names the derived views, so they must exist first.
ci-function: $(VIEWS)/manifest.json
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

ci-flow: check
	signoff run $(CONFIG) --early $(LAYOUT)/placed.def --out $(BUILD)/signoff/early

ci-equivalence: place
	$(MAKE) equivalence-placed

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The run list in the layout folder is kept.
clean:
	rm -rf $(BUILD)/views $(BUILD)/synth $(BUILD)/signoff
	$(MAKE) -C model/murphi clean
	[ ! -d $(LAYOUT) ] || find $(LAYOUT) -mindepth 1 -maxdepth 1 ! -name RUNS.txt -exec rm -rf {} +

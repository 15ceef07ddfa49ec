# LAYOUT
# The router (laypnr) runs OpenROAD-flow-scripts with the settings in flow/,
# and each stage runs again only when the content of its inputs changes.
PNR := /usr/local/bin/laypnr
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ORFS_WORK := $(abspath $(LAYOUT)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/margam_te/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/margam_te/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/margam_te/base
FLOORPLAN_DIR := $(abspath $(LAYOUT)/floorplan)
CHAINS := $(abspath $(LAYOUT)/chains.txt)

# The platform's list of cells barred from repair, and DFFHQx4, which has no
# scan twin; on the command line because the platform sets the list itself.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
  NETLIST=$(abspath $(NETLIST)) FUNC_SDC=$(abspath $(FUNC_SDC)) VIEWS=$(abspath $(VIEWS)) \
  FLOORPLAN_DIR=$(FLOORPLAN_DIR) CHAINS=$(CHAINS)

TECH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
AGED_LIBS = $(sort $(wildcard $(VIEWS)/SS_aged/asap7sc7p5t_*.lib)) $(wildcard $(VIEWS)/SS_aged/fake*.lib)
PNR_ENV = LEFS='$(TECH_LEFS)' LIBS='$(AGED_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(FUNC_SDC)

# Writes a stage's database as DEF: DATABASE, DEF
define write_def
	LEFS='$(TECH_LEFS)' DATABASE=$(1) DEF=$(2) $(PNR) -exit -no_splash flow/write_def.tcl > $(2).log 2>&1
endef

# Two lines a run in the run list: stage, cells, utilization, WNS/TNS, overflow
define run_note
	python3 tools/run_note.py --stage '$(1)' --report $(2) --floorplan $(FLOORPLAN_DIR)/floorplan.json \
	  --log $(ORFS_LOGS)/3_3_place_gp.log >> $(LAYOUT)/RUNS.txt
endef

# FLOORPLAN
# The SDC sources its neighbours from its own folder, so they go with it.
SDC_FILES = $(wildcard $(dir $(FUNC_SDC))*.sdc)
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILES) $(VIEWS)/manifest.json flow/config.mk flow/floorplan.py \
  flow/pdn.tcl flow/scan_swap.tcl flow/power_sources.py flow/write_def.tcl tools/layout.mk

$(LAYOUT)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(content_stamp)

$(LAYOUT)/floorplan.def: $(LAYOUT)/floorplan.inputs
	python3 flow/floorplan.py --netlist $(NETLIST) $(addprefix --lef ,$(TECH_LEFS)) --out $(FLOORPLAN_DIR)
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_RESULTS)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC_FILES) $(ORFS_RESULTS)/
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(LAYOUT)/floorplan.odb
	$(call write_def,$(ORFS_RESULTS)/2_floorplan.odb,$@.new)
	python3 flow/power_sources.py --def $@.new --out $(LAYOUT)/power_sources.toml
	mv $@.new $@

# PLACEMENT
# The flow's settings and this file enter every stage, since each stage reads
# its own part of them.
SETTINGS = flow/config.mk tools/layout.mk
PLACE_INPUTS = $(SETTINGS) $(LAYOUT)/floorplan.def flow/scan_stitch.tcl flow/scan_enable.tcl flow/spare_cells.tcl flow/channel_density.tcl flow/channel_release.tcl \
  flow/repair_place.tcl flow/report_place.tcl flow/check_placed.tcl

$(LAYOUT)/place.inputs: $(PLACE_INPUTS) FORCE
	$(content_stamp)

$(LAYOUT)/placed.def: $(LAYOUT)/place.inputs
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_3_place_gp.odb $(LAYOUT)/global_place.odb
	cp $(ORFS_RESULTS)/3_5_place_dp.odb $(LAYOUT)/placed.odb
	$(call write_def,$(ORFS_RESULTS)/3_3_place_gp.odb,$(LAYOUT)/global_place.def)
	VERILOG=$(LAYOUT)/placed.v $(call write_def,$(ORFS_RESULTS)/3_5_place_dp.odb,$(LAYOUT)/placed.def.new)
	$(PNR_ENV) DATABASE=$(LAYOUT)/global_place.odb REPORT=$(LAYOUT)/global_place_timing.rpt \
	  $(PNR) -exit -no_splash -threads $(THREADS) flow/report_place.tcl > $(LAYOUT)/global_place_timing.log 2>&1
	$(call run_note,global placement,$(LAYOUT)/global_place_timing.rpt)
	$(PNR_ENV) DATABASE=$(LAYOUT)/placed.odb REPORT=$(LAYOUT)/placed_timing.rpt \
	  $(PNR) -exit -no_splash -threads $(THREADS) flow/report_place.tcl > $(LAYOUT)/placed_timing.log 2>&1
	$(call run_note,detailed placement,$(LAYOUT)/placed_timing.rpt)
	mv $(LAYOUT)/placed.def.new $@

# CLOCK TREE
# From the tree on, the flow times at three corners (LATE_STAGES in the
# flow's settings), and its hooks write their figures to the layout folder.
ORFS_LATE = $(ORFS) LATE_STAGES=1 LAYOUT_DIR=$(abspath $(LAYOUT)) TRUNK_ROUTING_TCL=$(abspath tools/trunk_routing.tcl) \
  REPAIR_OPTIONS_TCL=$(abspath tools/repair_options.tcl)

CTS_INPUTS = $(SETTINGS) $(LAYOUT)/placed.def tools/repair_options.tcl flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_nets.tcl \
  flow/stage_report.tcl flow/repair_slew.tcl flow/command_skid.tcl

$(LAYOUT)/cts.inputs: $(CTS_INPUTS) FORCE
	$(content_stamp)

$(LAYOUT)/cts.def: $(LAYOUT)/cts.inputs
	$(ORFS_LATE) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $(LAYOUT)/cts.odb
	cp $(ORFS_RESULTS)/4_cts.sdc $(LAYOUT)/cts.sdc
	$(call write_def,$(LAYOUT)/cts.odb,$@.new)
	mv $@.new $@

# ROUTING
ROUTE_INPUTS = $(SETTINGS) $(LAYOUT)/cts.def tools/repair_options.tcl flow/route_prepare.tcl flow/route_finish.tcl flow/repair_slew.tcl \
  flow/command_skid.tcl \
  tools/trunk_routing.tcl

$(LAYOUT)/route.inputs: $(ROUTE_INPUTS) FORCE
	$(content_stamp)

# Each stage starts from the saved database of the one before, so that it
# runs again whatever is left in the flow's own folders.
$(LAYOUT)/route.def: $(LAYOUT)/route.inputs
	cp $(LAYOUT)/cts.odb $(ORFS_RESULTS)/4_cts.odb
	cp $(LAYOUT)/cts.sdc $(ORFS_RESULTS)/4_cts.sdc
	$(ORFS_LATE) do-route
	cp $(ORFS_RESULTS)/5_1_grt.odb $(LAYOUT)/global_route.odb
	cp $(ORFS_RESULTS)/5_route.odb $(LAYOUT)/route.odb
	cp $(ORFS_RESULTS)/5_route.sdc $(LAYOUT)/route.sdc
	for message in GRT-9011 GRT-9010; do \
	  grep -h $$message $(ORFS_LOGS)/5_1_grt.log | tail -n 1 | sed 's/^/  global route: /' >> $(LAYOUT)/RUNS.txt; \
	done
	echo "  detailed route: $$(grep -c 'violation type' $(ORFS_REPORTS)/5_route_drc.rpt || true) violations" >> $(LAYOUT)/RUNS.txt
	$(call write_def,$(LAYOUT)/route.odb,$@.new)
	mv $@.new $@

# A session of the router on a saved database: settings, script, log
define pnr_session
	$(PNR_ENV) $(1) $(PNR) -exit -no_splash -threads $(THREADS) $(2) > $(3) 2>&1 || (tail -20 $(3); exit 1)
endef

# FINAL
# Fill, the final report and the GDS merge. FINAL_START names the routed
# database that the stage starts from: the last repair stage on the routed
# database, in the Makefile.
FINAL_START ?= $(LAYOUT)/route_electrical
FINAL_INPUTS = $(SETTINGS) $(FINAL_START).def flow/report_final.tcl

$(LAYOUT)/final.inputs: $(FINAL_INPUTS) FORCE
	$(content_stamp)

$(LAYOUT)/final.def: $(LAYOUT)/final.inputs
	cp $(FINAL_START).odb $(ORFS_RESULTS)/5_route.odb
	cp $(LAYOUT)/route.sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS_LATE) do-finish do-gds
	cp $(ORFS_RESULTS)/6_final.odb $(LAYOUT)/final.odb
	cp $(ORFS_RESULTS)/6_final.gds $(LAYOUT)/final.gds
	cp $(ORFS_RESULTS)/6_final.v $(LAYOUT)/final.v
	cp $(ORFS_RESULTS)/6_final.def $@

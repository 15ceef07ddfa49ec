FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7
export DESIGN_NAME = margam_te
export DESIGN_NICKNAME = margam_te

# INPUTS, given by the make that runs the flow
export SYNTH_NETLIST_FILES = $(NETLIST)
export VERILOG_FILES = $(NETLIST)
export SDC_FILE = $(FUNC_SDC)

# LIBRARIES: every step times at the aged slow corner
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = SS_AGED
export SS_AGED_TEMPERATURE = 100C
export SS_AGED_VOLTAGE = 0.63
export SS_AGED_NLDM_LIB_FILES = $(sort $(wildcard $(VIEWS)/SS_aged/asap7sc7p5t_*.lib))
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(VIEWS)/SS_aged/$(macro)_SS_aged.lib)
MACROS = fakeram7_64x256 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS += $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
include $(FLOORPLAN_DIR)/area.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/repair_place.tcl
# Timing-driven placement weighs nets by slack but keeps none of its own
# buffers: its repair added 26,000 buffers (+30% area) for slews and slack,
# of which the later repairs took a quarter out again. The resizer stage and
# the setup repair after detailed placement buffer what remains. A density
# of 0.65 on the 54% core keeps the logic together, for shorter nets and
# fewer repeaters, and routes with margin.
export PLACE_DENSITY = 0.65
# The channel between the south towers holds the register unit and the
# tower's write path, and the repairs after placement add about 30 points of
# density there. A partial blockage at 70% gives it about 45% in the global
# placement and about 75% at the end (run mend-layout-10).
export CHANNEL_DENSITY = 70
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/channel_release.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export SCAN_CHAINS_FILE = $(CHAINS)
export SPARE_SITES = $(FLOORPLAN_DIR)/spare_sites.txt

# CORNERS AFTER PLACEMENT
# The make that runs the clock tree and later stages sets LATE_STAGES, so that
# placement keeps to SS_aged alone. From the tree on, setup is repaired at
# SS_aged and hold at SS and FF.
export SS_AGED_LIB_FILES = $(SS_AGED_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SS_LIB_FILES = $(sort $(wildcard $(VIEWS)/SS/asap7sc7p5t_*.lib)) \
  $(foreach macro,$(MACROS),$(VIEWS)/SS/$(macro)_SS.lib)
export FF_LIB_FILES = $(sort $(wildcard $(VIEWS)/FF/asap7sc7p5t_*.lib)) \
  $(foreach macro,$(MACROS),$(VIEWS)/FF/$(macro)_FF.lib)
ifeq ($(LATE_STAGES),1)
export CORNERS = SS_aged SS FF
export SKIP_REPORT_METRICS = 1
endif

# CLOCK TREE
# LVT buffers for a short tree, slew aimed below the 45 ps clock limit, and
# skew bounded so that the tree builder does not spend it on data paths.
# Timing is repaired in the post hook, once the SDC has been read again with
# the tree in place.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_inverters -max_slew 36 -max_skew 30 \
  -buf_list "BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L"
export HOLD_SLACK_MARGIN = 15
# Setup aims 60 ps past the clock, since the repair after the tree keeps to
# the cells of failing paths and stops at its margin. At 40 ps the layout
# with spare cells kept only 51 ps at sign-off, where release 1.4 had 66 ps
# from its placement alone.
export SETUP_SLACK_MARGIN = 60

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_finish.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_final.tcl

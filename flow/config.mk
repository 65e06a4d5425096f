# Alness-TRK on IHP SG13G2, run through OpenROAD-flow-scripts from the repository root

export DESIGN_NAME = alness_trk
export PLATFORM = ihp-sg13g2
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

# Sources, as design.json lists them
VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang
# LANES follows the RTL's own default unless a size study sets it
ifneq ($(LANES),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/alness_trk_flow.sdc

# SRAM macros, with the kit's own views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Corners
CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The area script maps for delay on this kit, and its extra buffers are taken out again at the floorplan.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/after_synthesis.tcl
# State machines keep their encoding and registers stay out of memory read ports, so that the
# sign-off command matches the final netlist's registers with the RTL's by name. With the stock
# passes 2,517 of 11,435 registers had no proven partner (r14); without FSM recoding 305, all
# behind registers that the ROM of the C/A phase selectors had absorbed.
export SYNTH_ARGS = -nofsm -nordff

# Floorplan
# The outline is fixed (2,625.60 x 1,750.14 um, 1.5:1) and floorplan.tcl sets it. The stock sizing
# figures only seed the first pass. The check holds the resulting utilization to 52% within a point.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 4
export FLOORPLAN_DIE_SIZE = 2625.60 1750.14
export FLOORPLAN_MARGIN_X = 5.76
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT = 1.5
export KEEPOUT_WIDTH_FRACTION = 0.25
export KEEPOUT_HEIGHT_FRACTION = 0.48
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Routing layers and tracks
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/after_global_place.tcl
# Cells are packed closer than the stock 0.6, which keeps each lane's logic together.
export PLACE_DENSITY = 0.75
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The detailed placer's improvement pass stops with "bad optional access" on this floorplan,
# after legalization has already succeeded, so it is left out.
export ENABLE_DPO = 0

# Clock tree
# flow/clock_tree.tcl lays the clk_core trunk and places the regional gates, and the tool builds a
# leaf tree below each gate. The kit's fanout limit of 8 binds clock buffers too.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/after_clock_tree.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 120
export CTS_BUF_DISTANCE = 300
export CLOCK_WIRE_LAYER = Metal4
# Port budgets count from the clock arrival, so timing is repaired after the tree in
# after_clock_tree.tcl, with the constraints read again. The flow drops SDC_FILE before that.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(SDC_FILE)

# Repair
# A margin of 0.03 ns left hold misses of up to 0.35 ns after routing (r12), so more is held back.
export HOLD_SLACK_MARGIN = 0.1
# Setup repair after the tree stops once the worst 5% of the negative slack is worked off. With
# the stock 100% it ran for over half an hour on paths that it could not mend.
export TNS_END_PERCENT = 5
# The repair after global routing ran for over an hour on the clock routes' skew in r09 without
# moving the worst slack, so the routed database is repaired by the ECO stage instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Reports
# The stock metrics take minutes a stage at this size. flow/timing_report.tcl gives the figures
# that the project uses.
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
# Decap cells break the Metal1 rule M1.b once routed, so the fill is plain filler.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Saloum-DET flow settings

export DESIGN_NAME = saloum_det
export DESIGN_NICKNAME = saloum_det
export PLATFORM = ihp-sg13g2

SALOUM_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export SALOUM_FLOW = $(SALOUM_ROOT)/flow
export NUM_CORES ?= 4

#-----------------------------------------------------------------------------
# Synthesis
#-----------------------------------------------------------------------------

# Read the source list of design.json, relative to its own folder
DESIGN_JSON ?= $(SALOUM_ROOT)/design.json
ifeq ($(wildcard $(DESIGN_JSON)),)
  $(error $(DESIGN_JSON) does not exist; the flow takes its source list from it)
endif
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
DESIGN_INCLUDES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
export VERILOG_FILES := $(addprefix $(dir $(DESIGN_JSON)),$(DESIGN_FILES))
export VERILOG_INCLUDE_DIRS := $(addprefix $(dir $(DESIGN_JSON)),$(DESIGN_INCLUDES))

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# Keep the fast adder structures
# Yosys's own ABC pass before mapping turns the path-metric adders into ripple
# chains; without it the compare-select loop gains about 0.8 ns.
export SYNTH_ARGS = -noabc

# Map with ABC's area script, which maps for delay on this kit
# Synthesis leaves nearly one buffer per logic cell, which the floorplan step removes.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142.8

# Constraints
# FLOW_MODE leaves test_mode and scan_en free, so the same runs repair shift hold.
export SDC_FILE = $(SALOUM_ROOT)/constraints/saloum_det.sdc
export SALOUM_SDC = $(SDC_FILE)
export FLOW_MODE = 1

#-----------------------------------------------------------------------------
# Macros and corners
#-----------------------------------------------------------------------------

# Take the SRAM views from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# Repair at the slow and the fast corner
# The kit's fast SRAM view is characterized at -55 C, the cells' at -40 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

#-----------------------------------------------------------------------------
# Floorplan
#-----------------------------------------------------------------------------

# Outline
# outline.tcl derives the L from these: the width holds a 2P macro and its
# clearance in the east arm and keeps the aspect, the height gives the
# utilization. OUTLINE_WIDTH and OUTLINE_HEIGHT hold the frozen outline, the
# one derived from the synthesized netlist; clear them to derive it again.
# OUTLINE_CELL_AREA replaces the netlist's cell area. OUTLINE_SCAN_FLOPS = 1
# counts every flip-flop at the size of its scan twin, for a flow that replaces
# the flip-flops in the floorplan step.
export OUTLINE_UTILIZATION ?= 50
export OUTLINE_NOTCH ?= 0.4
export OUTLINE_ASPECT ?= 1.2
export OUTLINE_MARGIN ?= 10
export OUTLINE_ARM_CLEARANCE ?= 20
export OUTLINE_SPARE_PERCENT ?= 4
export OUTLINE_CELL_AREA ?=
export OUTLINE_SCAN_FLOPS ?= 1
export OUTLINE_WIDTH ?= 2000
export OUTLINE_HEIGHT ?= 1710
export PRE_FLOORPLAN_TCL = $(SALOUM_FLOW)/pre_floorplan.tcl

# Scan flip-flops replace plain ones before the grid exists
export POST_FLOORPLAN_TCL = $(SALOUM_FLOW)/scan_replace.tcl

# Macro rows, channels and halos
# A 60 um channel, against the minimum of 40, leaves 40 um of rows between the
# halos for the capture registers at the pins.
export MACRO_HALO ?= 10
export MACRO_CHANNEL ?= 60
export MACRO_THROAT ?= 150
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(SALOUM_FLOW)/macro_place.tcl
export TAPCELL_TCL = $(SALOUM_FLOW)/tapcell.tcl

# Pins
export PIN_PITCH_TRACKS ?= 6
export POST_MACRO_PLACE_TCL = $(SALOUM_FLOW)/pins.tcl

# Tracks, routing layers and grid
export MAKE_TRACKS = $(SALOUM_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(SALOUM_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PDN_TCL = $(SALOUM_FLOW)/pdn.tcl

#-----------------------------------------------------------------------------
# Placement
#-----------------------------------------------------------------------------

# Place the cells at 70% density
# At 55% the compare-select loop's 17,720 cells and 672 registers spread over
# 828 by 831 um (5% to 95%) of the lower arm, and the butterfly's wires between
# its eight states lay on every failing path. At 70% they spread over 612 by
# 797 um, and the repair at global route ended at -0.580 ns against -0.872 ns
# with the loop's own clock sub-tree (R34). Global routing then used 20% of the
# tracks, so the denser cells route as easily. At 80% the repair ended at
# -0.674 ns.
export PLACE_DENSITY ?= 0.70

# Hold the registers at the SRAM pins in the channels while the rest is placed
export PRE_GLOBAL_PLACE_TCL = $(SALOUM_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(SALOUM_FLOW)/post_global_place.tcl

# Spare groups before legalization
export PRE_DETAIL_PLACE_TCL = $(SALOUM_FLOW)/spares.tcl

#-----------------------------------------------------------------------------
# Clock tree
#-----------------------------------------------------------------------------

# Keep every buffer's fanout within the kit's limit of 8
export CTS_CLUSTER_SIZE = 8
# Space the trunk's repeaters 200 um apart
# The compare-select loop's launch and capture registers part at the tree's
# root, so the 5% derates act on their whole insertion delay less the root's.
# With repeaters every 100 um the loop's registers sat 2.57 to 2.70 ns down the
# tree (20 buffers); at 200 um they sit 1.97 to 2.14 ns down (13 buffers), and
# the repair at global route ended at -0.872 ns against -1.001 ns (R28).
export CTS_BUF_DISTANCE = 200

# Give the compare-select loop's registers a sub-tree of their own
export PRE_CTS_TCL = $(SALOUM_FLOW)/loop_clock.tcl

# Repair after the tree in the hook, once port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SALOUM_FLOW)/post_cts.tcl
export SETUP_SLACK_MARGIN ?= 0.05
# Hold margin of the repair after the tree, on placement parasitics
export SALOUM_CTS_HOLD_MARGIN ?= 0.1

#-----------------------------------------------------------------------------
# Routing and finishing
#-----------------------------------------------------------------------------

# Repair on a first global route in the hook, then route every net again
export PRE_GLOBAL_ROUTE_TCL = $(SALOUM_FLOW)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Repair on the routed database, ahead of filler placement
# route_repair.tcl extracts as the sign-off does, repairs design rules, setup
# and hold, and routes the changed nets again. Setup repair works on the worst
# endpoint (-repair_tns 0): on a copy of R13's routed database it took the
# estimate from -1.387 to -0.792 ns in 6 minutes, where -repair_tns 100 was
# still repairing after 20.
export PRE_FILLCELL_TCL = $(SALOUM_FLOW)/route_repair.tcl
export SALOUM_SET_RC = $(PLATFORM_DIR)/setRC.tcl
export SALOUM_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export SALOUM_ROUTE_SETUP_MARGIN ?= 0.05
export SALOUM_ROUTE_REPAIR_TNS ?= 0
export SALOUM_ROUTE_HOLD_MARGIN ?= 0.05
# The routed repair's new setup buffers that legalization moves farther than
# this (um) from where the repair put them are taken out again before routing
export SALOUM_ROUTE_BUFFER_REACH ?= 50
# Rounds of setup repair from the repaired routes' own extraction
# The rounds stop once setup is met. On a copy of R33's routed database one
# round took the extraction from -0.430 to -0.309 ns in 10 minutes (R36). On
# R42's route the first repair read -0.304 ns once routed and extracted, its
# rounds -0.341 and -0.347 ns, and the third round's repair_timing stopped with
# a segmentation fault in its buffer removal; so no round runs by default.
export SALOUM_ROUTE_TIMING_ROUNDS ?= 0
# Useful skew at the flip-flops that launch the failing setup paths
# (useful_skew.tcl): how far (um) a clock pin may reach for an earlier clock
# net, and passes
export SALOUM_ROUTE_SKEW_REACH ?= 60
export SALOUM_ROUTE_SKEW_PASSES ?= 20
# Rounds of useful skew, each routed and extracted before the next
# In R51 a second round's estimate read -0.051 ns and its routed extraction
# -0.098 ns, after the first round's -0.084 ns, so one round runs.
export SALOUM_ROUTE_SKEW_ROUNDS ?= 1
# Useful skew at the capturing flip-flops' leaf buffers (capture_skew.tcl):
# the highest clock slew (ns) at slow that a weaker leaf buffer may give its
# registers
export SALOUM_ROUTE_CAPTURE_SLEW ?= 0.15
# and how far (ns) the worst setup slack may fall below the best that the step
# has reached while a resize raises the total negative slack
export SALOUM_ROUTE_CAPTURE_GIVE ?= 0.01

# Fill without decap cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Fill the metal of the L in the hook, which keeps the notch and TopMetal2 empty
export USE_FILL = 0
export POST_DENSITY_FILL_TCL = $(SALOUM_FLOW)/density_fill.tcl
export PRE_FINAL_REPORT_TCL = $(SALOUM_FLOW)/final_report.tcl

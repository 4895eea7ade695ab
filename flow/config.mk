export DESIGN_NAME = saguenay
export DESIGN_NICKNAME = saguenay
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

# BUILD SETTINGS
# GRADE picks the settings of a speed grade (137 or 160) or of the two-lane
# derivative (two_lane); the project's make file passes it on.
ifeq ($(wildcard $(PROJECT_DIR)/flow/grade_$(GRADE).mk),)
$(error GRADE names no build: set GRADE=137, GRADE=160 or GRADE=two_lane)
endif
include $(PROJECT_DIR)/flow/grade_$(GRADE).mk
FLOW_BUILD_DIR ?= $(PROJECT_DIR)/build/flow$(GRADE_SUFFIX)

MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist \
         RM_IHPSG13_1P_256x48_c2_bm_bist \
         RM_IHPSG13_1P_64x64_c2_bm_bist

# SYNTHESIS
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(FLOW_BUILD_DIR)/synth/saguenay.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# LIBRARIES AND CORNERS
# The typical corner is repaired too, because the SRAM clock offset is
# smallest there against the SRAMs' hold times.
export CORNERS = slow typ fast
# The SRAM views are the build's copies with a usable A_DOUT capacitance limit.
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(MACROS),$(FLOW_BUILD_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(MACROS),$(FLOW_BUILD_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(MACROS),$(FLOW_BUILD_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)

# The pin placement script stands in the footprint hook, which keeps the
# platform's pad views out of this block.
export LOAD_ADDITIONAL_FILES = 0

export NUM_CORES = 4

# FLOORPLAN
# A 4:1 die with a core of 206 rows, 24 sites and 3 rows in from each edge.
# The floorplan note derives both from the synthesized area at 52%. The
# two-lane derivative's settings give its own outline.
export LANES ?= 4
export DIE_AREA ?= 0 0 3205.44 801.36
export CORE_AREA ?= 11.52 11.34 3193.92 790.02
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/io_placement.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_placement.tcl
# The macro script draws every halo as a hard blockage. The macro placer's own
# halos would add soft blockages of 40 um, which close the target's pin channel.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAIN_FILE = $(FLOW_BUILD_DIR)/scan/chains.txt
# Spare cell groups, made in the same hook before the chains are stitched; the
# file lists each spare's intended place for the floorplan check.
export SPARE_GROUPS ?= 24
export SPARE_PLACES_FILE = $(FLOW_BUILD_DIR)/spares/places.txt
# The chains are stitched after global placement, so placement stays
# timing-driven.
export GPL_TIMING_DRIVEN = 1
# Repair buffers on nets inside the target's pin channel join its group before
# legalization, which would push them out.
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place.tcl

# CLOCK TREE
# Port budgets follow the built tree, so timing repair waits for the hook
# that reads the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
# The tree script builds the feed, trunk and taps, and hands the tree
# builder its leaf nets and settings for the stage's own call.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
# scan_en is timed in shift mode after the tree, with its hold repaired there.
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc
# The SRAM clock offset and the register stage of the trunk are the grade's.
# The last hold repair before routing works on the global router's estimate,
# which came out at most 0.069 ns slower than the extracted routing at any
# endpoint class, SRAM inputs included. Both margins cover that gap, and the
# ECO stage repairs what is left on the extracted wires.
export HOLD_SLACK_MARGIN = 0.08
# The functional constraints add this at the SRAM clock pins.
export SRAM_HOLD_MARGIN = 0.0
# The ECO stage's setup margin is the grade's.

# ROUTING
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
# The last few overflowing tracks, at the raw memory's corners, clear with more
# rounds of rip-up and reroute than the stock 30.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl

# FINISHING
# Decap cells break rule M1.b, so only fill cells close the rows.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

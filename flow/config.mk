export DESIGN_NAME = fpe
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
export WORK_HOME = $(FLOW_BUILD)
export PLATFORM_DIR = $(FLOW_BUILD)/platform/asap7

# sources, in the order of design.json
DESIGN_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FPE_SDC_FILE = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, so no flop may map to it. The platform assigns
# this list after the design's settings, which only override survives.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# The largest inferred array is the 128-entry twiddle ROM (6,144 bits), which
# is meant to become logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export FPE_START_UTILIZATION = 53
export FPE_DIE_RATIO = 1.5
export FPE_CHANNEL_DENSITY = 50
export CORE_MARGIN = 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# The placement stage's repair leaves 20% of the slew limit in hand. The
# enables of the cloned clock gates run far across the core, and sign-off's
# extraction read their slew up to 22% above the estimate from the global
# routes (390 ps against 320 ps). Placement repairs too, so the setting is an
# early one.
export SLEW_MARGIN = 20

# The global route stage's repair, the last one before detailed routing,
# leaves 40% (flow/global_route.tcl). On u_bank_array/u_queue/net10913, 106
# loads within 14 x 19 um on a BUFx10, sign-off's extraction read 327 ps at SS
# where that stage's estimate read 201 ps, 1.63 times as much; with 40% in
# hand an estimate of at most 192 ps stands for at most 313 ps at that ratio.
export FPE_GRT_SLEW_MARGIN = 40

# clock tree, routing and finishing
include $(FLOW_DIR)/config_late.mk

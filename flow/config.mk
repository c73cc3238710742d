export DESIGN_NAME     = cherimoya_tvc
export DESIGN_NICKNAME = cherimoya_tvc
export PLATFORM        = asap7

FLOW_SOURCE_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
REPOSITORY_DIR  := $(realpath $(FLOW_SOURCE_DIR)/..)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
# Small register arrays are written on per-entry gated clocks, which Yosys cannot map as one memory, so
# they stay plain registers. The SRAMs are macros.
export SYNTH_SLANG_ARGS   = --no-implicit-memories
export VERILOG_FILES     ?= $(sort $(wildcard $(REPOSITORY_DIR)/rtl/*.sv))
export SDC_FILE           = $(FLOW_SOURCE_DIR)/flow.sdc
export FLOW_CONSTRAINTS_DIR = $(FLOW_SOURCE_DIR)
export ABC_CLOCK_PERIOD_IN_PS = 889

# MACROS
MACRO_NAMES = fakeram_256x128 fakeram7_256x256 fakeram7_2048x39 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# LVT comes first because the first threshold named supplies the flops and clock buffers.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export ADDER_MAP_FILE =
# -nofsm: state machines keep the RTL's encoding and register names, so the rtl comparison pairs them by name.
export SYNTH_ARGS     = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(FLOW_SOURCE_DIR)/synth_keep.tcl
export SYNTH_HIERARCHICAL = 0
# The synthesized netlist must repeat byte for byte. Source paths are left out of it (the checkout's folder is in
# them), and synth_steps.tcl names the buffers that insbuf adds after the nets they drive.
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_SCRIPT = $(FLOW_SOURCE_DIR)/synth_steps.tcl

# CORNERS FOR REPAIR
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical is timed after routing only (final-timing).
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The core holds the synthesized cell area and the macros at 54%, with height over width 1.4. Once the
# outline is locked, CORE_WIDTH and CORE_HEIGHT give it directly.
CORE_MARGIN_UM = 2.16

# The outline is locked at the 54% core of r08, within the die area goal of 48,417 um2. Sized from utilization,
# r09's replicas grew it to 182.466 x 255.420 um (die 48,523 um2).
CORE_WIDTH  ?= 182.25
CORE_HEIGHT ?= 255.15
ifneq ($(strip $(CORE_WIDTH)),)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(shell echo "$(CORE_MARGIN_UM) + $(CORE_WIDTH)" | bc) $(shell echo "$(CORE_MARGIN_UM) + $(CORE_HEIGHT)" | bc)
export DIE_AREA  = 0 0 $(shell echo "2 * $(CORE_MARGIN_UM) + $(CORE_WIDTH)" | bc) $(shell echo "2 * $(CORE_MARGIN_UM) + $(CORE_HEIGHT)" | bc)
else
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 1.4
export CORE_MARGIN       = $(CORE_MARGIN_UM)
endif
export POST_FLOORPLAN_TCL  = $(FLOW_SOURCE_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SOURCE_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export PDN_TCL             = $(FLOW_SOURCE_DIR)/pdn.tcl
export MAX_ROUTING_LAYER   = M7

# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_SOURCE_DIR)/pin_place.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# PLACEMENT
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SOURCE_DIR)/global_place_post.tcl
export SCAN_CHAIN_COUNT    = 16
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0
export TNS_END_PERCENT     = 100

# CLOCK TREE
# The tree is built from SLVT buffers and repaired after its constraints are read again (clock_tree_repair.tcl).
export PRE_CTS_TCL  = $(FLOW_SOURCE_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_SOURCE_DIR)/clock_tree_repair.tcl
export CLOCK_TREE_SDC = $(FLOW_SOURCE_DIR)/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# No -repair_clock_nets: its long-wire repair splits the hub's net and leaves the branches behind unequal numbers of
# repeaters; clock_tree.tcl places the trunk's repeaters itself. Leaf clusters hold at most 20 sinks within 30 um,
# since leaf nets route on M2 and M3, where 30 sinks within 50 um reached the 60 ps slew limit.
export CTS_ARGS = -sink_clustering_enable -apply_ndr none \
  -buf_list {$(CTS_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_size 20 -sink_clustering_max_diameter 30

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE_DIR)/global_route_pre.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_SOURCE_DIR)/final_report_pre.tcl

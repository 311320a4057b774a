# Top level flow settings

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/top
export TOP_FLOW
FLOW_SCRIPTS := $(TOP_ROOT)/flow/scripts
export FLOW_SCRIPTS

export DESIGN_NAME = fdts_top
export DESIGN_NICKNAME = fdts_top
export PLATFORM = asap7

# Design sources
# The lane and the SRAM come from their Liberty views, so the lane's RTL is
# left out: read with it, slang would hand the lane's parameters to the
# Liberty black box.
TOP_PYTHON := $(or $(PYTHON_EXE),python3)
TOP_DESIGN_JSON ?= design.json
ifeq ($(origin VERILOG_FILES), undefined)
  TOP_FILES := $(shell $(TOP_PYTHON) $(FLOW_SCRIPTS)/design_files.py $(TOP_ROOT) $(TOP_DESIGN_JSON) files \
    'rtl/common/*.sv' 'rtl/top/*.sv' || echo MISSING_FILE_LIST)
  VERILOG_FILES := $(filter-out $(TOP_ROOT)/rtl/lane/%,$(TOP_FILES))
endif
export VERILOG_FILES
export VERILOG_INCLUDE_DIRS := $(shell $(TOP_PYTHON) $(FLOW_SCRIPTS)/design_files.py $(TOP_ROOT) $(TOP_DESIGN_JSON) inc)
export SDC_FILE = $(TOP_ROOT)/constraints/fdts_top.sdc

# Read the SDC as the flow's: scan_en and scan_mode stay free, so that the
# shift paths get hold repair along with the functional ones.
export FDTS_FLOW = 1

# CTS reads the SDC again by this name once the tree is built, since ORFS
# unsets SDC_FILE after synthesis.
export TOP_SDC = $(SDC_FILE)

# Lane views
# LANE_VIEWS holds fdts_lane.lef, one Liberty file per corner and the clock
# latency behind the lane's pins, written by make -f flow/lane.mk lane-views
# from the routed lane. CI's early run names the views of the placed lane.
export LANE_VIEWS ?= $(TOP_ROOT)/build/flow_lane/views
export LANE_GDS ?= $(TOP_ROOT)/build/flow_lane/results/asap7/fdts_lane/base/6_final.gds
LANE_LEF = $(LANE_VIEWS)/fdts_lane.lef
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
SRAM_LEF = $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(TOP_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(LANE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS = $(LANE_VIEWS)/fdts_lane_slow.lib $(SRAM_LIB)

# Libraries
# SLVT is loaded for the clock tree alone, as in the lane, and flow/top.mk keeps
# it out of synthesis and repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/fdts_lane_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/fdts_lane_fast.lib $(SRAM_LIB)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LANE_VIEWS)/fdts_lane_typ.lib $(SRAM_LIB)
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1000
export POST_SYNTH_TCL = $(TOP_FLOW)/synth_post.tcl

# Floorplan
# Four lanes abut from x = 0 above a south strip of 8 rows (2.16 um). The
# core reaches 3 rows down into the strip, and the strip's middle 2 rows
# (0.81 to 1.35 um) hold a top buffer for every south port but the lane
# clocks. The rows stay a row or more from the die edge and the lanes,
# because a cell's rails reach 9 nm past its row. The north region is the
# fewest whole rows that hold an SRAM (33.6 um) above an 11.5 um routing
# band: 168 rows, 45.36 um, which leaves 11.76 um under the SRAMs. With the
# 95.472 x 89.1 um lane the die is 381.888 x 136.62 um (2.80:1).
# outline.py repeats this sum for the lane abstract in use.
TOP_OUTLINE = $(TOP_PYTHON) $(TOP_FLOW)/outline.py $(LANE_LEF) $(SRAM_LEF)
export DIE_AREA := $(shell $(TOP_OUTLINE) die || echo MISSING_OUTLINE)
export CORE_AREA := $(shell $(TOP_OUTLINE) core || echo MISSING_OUTLINE)
export TOP_STRIP_HEIGHT := $(shell $(TOP_OUTLINE) strip || echo MISSING_OUTLINE)
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_post.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/macro_place_post.tcl

# Rows keep 1.08 um from the SRAMs' sides, which leaves room to reach the
# SRAM pins on M4. Above and below a macro they keep 1.62 um, so that no row
# reaches into the routing band under the SRAMs, and the lanes' north pins
# have free tracks above them. tapcell.tcl puts the strip rows back after
# the cut.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.62

export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# South port buffers
# An input buffer drives about 1 um of wire and one lane pin (0.7 fF). An
# output buffer drives the 10 fF that the SDC puts on every output port.
export TOP_SOUTH_INPUT_BUFFER = BUFx2_ASAP7_75t_R
export TOP_SOUTH_OUTPUT_BUFFER = BUFx4_ASAP7_75t_R

# Placement
# The top's cells fill about a third of the free north region, so the
# density target keeps them near their SRAM pins, lane pins and ports
# instead of spreading them evenly.
export PLACE_DENSITY = 0.60

# Spare-cell clusters (flow/scripts/spares.tcl): every point of the top's own
# rows, the north region outside the SRAMs and the south strip, lies within
# this distance of a cluster's centre
export SPARE_REACH_UM = 20
export SPARE_CLUSTERS = 42

export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place_post.tcl

# Scan chains of the top's own flops by clock port
export SCAN_CHAINS = clk_core:20,21 reg_clk:22

# Clock tree and repair
# cts_pre.tcl draws the clk_core trunk from the northwest port to the four lane
# pins and hands the tree builder only the register tap and reg_clk. The
# register tree then gets delay buffers ahead of its tap until the top's
# registers arrive within the tolerance (ps) of the lanes' mean latency.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# cts_pre.tcl copies each clock gate until a copy drives at most this many
# registers over at most this span (width plus height, um), in this cell,
# placed at their centre
export TOP_GATE_CELL = ICGx4_ASAP7_75t_L
export TOP_GATE_FANOUT = 20
export TOP_GATE_SPAN = 28
# Each SRAM port gate drives a 25 fF macro pin, which ICGx1 edges at 268 ps at SS
export TOP_SRAM_GATE_CELL = ICGx8DC_ASAP7_75t_L
export TOP_TRUNK_BUFFER = BUFx12_ASAP7_75t_SL
export TOP_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
export TOP_BALANCE_TOLERANCE = 8
export TOP_BALANCE_MAX_BUFFERS = 40
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN = 10
export TOP_CLOCK_SLEW_TARGET = 62

# Routing
# The technology LEF has no antenna rules, so antenna repair has nothing to
# do. check_antennas still runs after detailed routing.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_post.tcl

# Nets that cross an SRAM column, nets with 32 loads or more and nets that
# drive a lane pin are repaired to 75% of the slew limit on global-route
# wires (global_route_post.tcl).
export TOP_MARGIN_SLEW_MARGIN = 25
export TOP_MARGIN_LOADS = 32

# Hold is repaired after global routing with 15 ps of margin, not 10: on run G
# an endpoint lost up to 16.8 ps of hold slack from global-route to routed,
# extracted wires, and 1% of them more than 8.6 ps (runs/top_route.rst,
# "Global route against routed"). The post-route ECO then repairs hold only
# below zero, which is what sign-off fails; on run G the ECO's extraction and
# sign-off's read the same hold at FF (+8.1 ps).
export TOP_GRT_HOLD_MARGIN = 15
export TOP_ECO_HOLD_MARGIN = 0

# The ECO recovers setup below 5 ps on the routed extraction by swapping cells
# between threshold voltages alone, which keeps every wire.
export TOP_ECO_SETUP_MARGIN = 5
export TOP_ECO_SLEW_MARGIN = 10

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report_post.tcl

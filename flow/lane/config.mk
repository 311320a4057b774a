# fdts_lane flow settings

export DESIGN_NAME = fdts_lane
export DESIGN_NICKNAME = fdts_lane
export PLATFORM = asap7

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_HOOKS := $(LANE_ROOT)/flow/lane
FLOW_SCRIPTS := $(LANE_ROOT)/flow/scripts
export LANE_HOOKS FLOW_SCRIPTS

# Sources
ifeq ($(origin VERILOG_FILES),undefined)
  VERILOG_FILES := $(shell $(or $(PYTHON_EXE),python3) $(FLOW_SCRIPTS)/design_files.py \
    $(LANE_ROOT) designs/fdts_lane.json files 'rtl/common/*.sv' 'rtl/lane/*.sv')
  ifeq ($(strip $(VERILOG_FILES)),)
    $(error fdts_lane: no RTL file list, see the message above)
  endif
endif
export VERILOG_FILES
export VERILOG_INCLUDE_DIRS ?= $(shell $(or $(PYTHON_EXE),python3) $(FLOW_SCRIPTS)/design_files.py \
  $(LANE_ROOT) designs/fdts_lane.json inc)
export SDC_FILE = $(LANE_ROOT)/constraints/fdts_lane.sdc

# Keep the path for the clock tree hook, since ORFS drops SDC_FILE after synthesis
export LANE_SDC = $(SDC_FILE)

# Tell the SDC it is read by the flow, which leaves scan_en and scan_mode free
export FDTS_FLOW = 1

# Libraries
# LVT comes first, so it gives the flops. SLVT is loaded for the clock tree
# buffers alone, and flow/lane.mk keeps it out of synthesis and repair.
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Synthesis
# The SDC's first -period is a Tcl variable, so give ABC the clk_core period here.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export POST_SYNTH_TCL = $(LANE_HOOKS)/synth_post.tcl

# Floorplan
# Synthesis at FFE_TAPS = 8 gives 4,326 um2 of cells, among them 5,091
# DFFHQNx1 flops. As SDFHx1 each grows by 0.0729 um2 (0.2916 to 0.3645),
# which adds 371 um2, so 4,698 um2 are placed. At 58% the core needs
# 8,099 um2. Four lanes side by side over the 2 um strip and under the
# 36 um north region make a 3:1 die when 4 w = 3 (h + 38). With a 1.08 um
# ring, (w - 2.16) (h - 2.16) = 8,099 um2 gives a lane of 95.3 x 89.1 um.
# The width is rounded up to 95.472 um, a multiple of 0.432 um, the least
# common multiple of the site (0.054 um) and the M3 (0.036 um) and M5
# (0.048 um) pitches. Each abutted lane then starts on the top's tracks and
# its pins meet them. The core is 93.312 x 86.94 um (8,113 um2).
export DIE_AREA = 0 0 95.472 89.1
export CORE_AREA = 1.08 1.08 94.392 88.02
export PLACE_DENSITY = 0.66

export FOOTPRINT_TCL = $(LANE_HOOKS)/pins.tcl
export PDN_TCL = $(LANE_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(LANE_HOOKS)/pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(LANE_HOOKS)/floorplan_post.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(LANE_HOOKS)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_HOOKS)/detail_place_post.tcl

# Spare-cell clusters (flow/scripts/spares.tcl): every point of the lane's
# rows lies within this distance of a cluster's centre
export SPARE_REACH_UM = 20
export SPARE_CLUSTERS = 12

# Scan chains by clock port, chains 0 to 3 on clk_core and 4 on lane_clk
export SCAN_CHAINS = clk_core:0,1,2,3 lane_clk:4

# Clock tree and repair
# The tree is built of SLVT BUFx12 alone, which cut clk_core's latest
# arrival at placement from 265 to 239 ps (SS, from the port) against
# LVT. CTS estimates clock wires at M5's 19 ohm/um (cts_pre.tcl) rather
# than the platform's 51.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(LANE_HOOKS)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_HOOKS)/cts_post.tcl
export HOLD_SLACK_MARGIN = 10

# Routing
# The technology LEF has no antenna rules, so antenna repair has nothing to
# do. check_antennas still runs after detailed routing.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_post.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report_post.tcl

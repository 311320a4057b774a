# fdts_lane flow targets

FLOW_HOME ?= /opt/orfs/flow
LANE_WORK ?= $(CURDIR)/build/flow_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/fdts_lane/base

# Repeat the platform's list here, because a value on make's command line
# replaces it. DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
# SLVT is kept for the clock tree, whose CTS_BUF_LIST names it explicitly.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL

LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
	WORK_HOME=$(LANE_WORK) \
	NUM_CORES=6 \
	DONT_USE_CELLS='$(LANE_DONT_USE)'

LANE_CHECK = $(or $(PYTHON_EXE),python3) scripts/check_floorplan.py \
	--config flow/lane/config.mk

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-cts lane-route lane-eco lane-final lane-views lane-limit lane-runs lane-route-runs lane-spares-picture lane-clean

lane-synth:
	$(LANE_ORFS) synth

lane-floorplan:
	$(LANE_ORFS) floorplan

lane-gpl:
	$(LANE_ORFS) $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE_CHECK) --odb $(LANE_RESULTS)/3_3_place_gp.odb

lane-place:
	$(LANE_ORFS) place
	$(LANE_CHECK) --odb $(LANE_RESULTS)/3_place.odb

lane-cts:
	$(LANE_ORFS) cts

lane-route:
	$(LANE_ORFS) route

# Post-route ECO on the routed lane
# The top's eco.tcl runs here with the lane's margins: no threshold-voltage
# swap (setup margin 0), slew and capacitance repaired with 10% in hand and
# hold where violated, on the extracted wires, and every signal net routed
# again from its global route. With only the 30 changed nets routed again,
# the router left 912,743 violations after its first round and stopped on
# DRT-0206, as it did on the top. The router's database is kept as
# 5_route_before_eco.odb, and
# the result takes the place of 5_route.odb, so that lane-final redoes the
# fill, extraction and GDS from it. On the lane of dd1a913 one net of the
# datapath with 96 loads read up to 369.7 ps against the 320 ps data slew
# limit after detailed route, where placement had left it within the limit.
# Ahead of the repairs, eco_clock_gates.tcl takes out single-load buffers that
# the tree builder put in front of a clock gate whose registers arrive later
# than every register that no gate feeds: on the lane of bb22222, a delay buffer
# in front of the forwarding-register gate put its 26 registers 35 ps after the
# latest free register, and the lane's clk_core skew at SS to 50.8 ps against
# its 40 ps share.
LANE_ECO_DIR ?= $(LANE_WORK)/eco
LANE_ECO_ITERATIONS ?= 64
LANE_ECO_MARGINS = TOP_FLOW=$(CURDIR)/flow/top TOP_ECO_SETUP_MARGIN=0 TOP_ECO_SLEW_MARGIN=10 TOP_ECO_HOLD_MARGIN=0

$(LANE_RESULTS)/5_4_eco.odb: $(LANE_RESULTS)/5_2_route.odb flow/lane/eco_clock_gates.tcl
	cp -p $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route_before_eco.odb
	rm -f $(LANE_ECO_DIR)/vt_swaps.txt $(LANE_ECO_DIR)/eco_result.txt
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_DIR=$(LANE_ECO_DIR) ECO_INPUT=5_route_before_eco.odb ECO_REROUTE=all ECO_HOLD=1 \
	  ECO_ROUTE_ITERATIONS=$(LANE_ECO_ITERATIONS) ECO_CLOCK_TCL=$(CURDIR)/flow/lane/eco_clock_gates.tcl \
	  $(LANE_ECO_MARGINS)
	if [ -f $(LANE_ECO_DIR)/vt_swaps.txt ]; then \
	  $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_swaps.tcl RUN_LOG_NAME_STEM=5_5_eco_swaps \
	    ECO_DIR=$(LANE_ECO_DIR) ECO_INPUT=5_route_before_eco.odb $(LANE_ECO_MARGINS); \
	fi
	cp $(LANE_ECO_DIR)/5_route.odb $(LANE_RESULTS)/5_4_eco.odb
	cp $(LANE_ECO_DIR)/5_route.odb $(LANE_ECO_DIR)/5_route.sdc $(LANE_RESULTS)/

lane-eco: lane-route
	$(MAKE) --no-print-directory -f flow/lane.mk $(LANE_RESULTS)/5_4_eco.odb

# check_floorplan.py follows a chain through one buffer only, which repair
# breaks, so the routed chains are traced through whole repeater trees
lane-final: lane-eco
	$(LANE_ORFS) finish
	$(or $(PYTHON_EXE),python3) flow/scripts/check_scan_chains.py --odb $(LANE_RESULTS)/6_final.odb

# Views for the top, each written in a session with its corner alone
# Every non-clock input pin of a view gets the plan's fixed transition limit L
# of its corner (LANE_VIEW_LIMITS, ps), at most the kit Liberty's
# default_max_transition of 320 ps and no lower than release 1.0's measured
# 59.3 / 36.7 / 22.7 ps. lane-limit times the routed lane at L.
LANE_VIEWS ?= $(LANE_WORK)/views
LANE_VIEW_CORNERS = fast typ slow
LANE_VIEW_LIMITS = slow:160 typ:110 fast:80
VIEWS_DATA_SLEW_LIMIT ?= 320
export VIEWS_DATA_SLEW_LIMIT

lane-views: lane-final
	for corner in $(LANE_VIEW_CORNERS); do \
	  VIEWS_DIR=$(LANE_VIEWS) VIEWS_SDC=$(CURDIR)/constraints/fdts_lane.sdc VIEWS_INPUT_LIMITS='$(LANE_VIEW_LIMITS)' \
	    $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner || exit 1; \
	done
	$(or $(PYTHON_EXE),python3) flow/scripts/check_views.py --views $(LANE_VIEWS) \
	  --odb $(LANE_RESULTS)/6_final.odb --corners '$(LANE_VIEW_CORNERS)' --limits '$(LANE_VIEW_LIMITS)'

# The routed lane timed with an edge of L at every non-clock input, at SS and
# FF and in both modes, each in a session of its own (level_at_limit.tcl).
# LIMIT_SCALE multiplies L, so that the check can be seen to fail on an edge
# far above what the lane takes.
LANE_LIMIT_DIR ?= $(LANE_WORK)/limit
LIMIT_SCALE ?= 1

lane-limit:
	rm -rf $(LANE_LIMIT_DIR)
	status=0; \
	for pair in $(filter slow:% fast:%,$(LANE_VIEW_LIMITS)); do \
	  corner=$${pair%%:*}; limit=$$(awk "BEGIN { print $${pair#*:} * $(LIMIT_SCALE) }"); \
	  for mode in func shift; do \
	    $(LANE_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/level_at_limit.tcl \
	      RUN_LOG_NAME_STEM=8_limit_$${corner}_$$mode CORNERS=$$corner LIMIT_PS=$$limit LIMIT_MODE=$$mode \
	      LIMIT_SDC=$(CURDIR)/constraints/fdts_lane.sdc \
	      LIMIT_REPORT=$(LANE_LIMIT_DIR)/$${corner}_$$mode.txt > /dev/null 2>&1 || status=1; \
	    if [ -f $(LANE_LIMIT_DIR)/$${corner}_$$mode.txt ]; then \
	      echo "lane-limit: $$corner $$mode: $$(grep -E '^(limit_ps|setup_ps|hold_ps|slew_cap_violations|verdict)' $(LANE_LIMIT_DIR)/$${corner}_$$mode.txt | tr '\n' ' ')"; \
	    else \
	      echo "lane-limit: $$corner $$mode: no report (see $(LANE_WORK)/logs/asap7/fdts_lane/base/8_limit_$${corner}_$$mode.log)"; status=1; \
	    fi; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "lane-limit: FAIL"; exit 1; fi; echo "lane-limit: PASS"

lane-runs:
	$(or $(PYTHON_EXE),python3) flow/scripts/lane_excerpts.py --work $(LANE_WORK) --out runs
	LAYOUT_ODB=$(LANE_RESULTS)/3_place.odb LAYOUT_PNG=$(CURDIR)/runs/lane_place.png \
	LAYOUT_LEGEND=$(CURDIR)/runs/lane_place_picture.txt QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/scripts/layout_image.tcl

# Route records from the routed lane, its views and the full sign-off run
LANE_SIGNOFF ?= $(CURDIR)/build/signoff/fdts_lane
LANE_PICTURE_LAYERS ?= M4 M5 M6

lane-route-runs:
	$(or $(PYTHON_EXE),python3) flow/scripts/route_excerpts.py --work $(LANE_WORK) --views $(LANE_VIEWS) \
	  --signoff $(LANE_SIGNOFF)/report.json --out runs
	LAYOUT_ODB=$(LANE_RESULTS)/6_final.odb LAYOUT_PNG=$(CURDIR)/runs/lane_route.png \
	LAYOUT_LEGEND=$(CURDIR)/runs/lane_route_picture.txt LAYOUT_LAYERS='$(LANE_PICTURE_LAYERS)' LAYOUT_NETS=Clock \
	LAYOUT_WIDTH=300 LAYOUT_TARGET=lane-route-runs QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/scripts/layout_image.tcl

# Routed lane picture with the spare clusters in blue, for release 1.1
lane-spares-picture:
	LAYOUT_ODB=$(LANE_RESULTS)/6_final.odb LAYOUT_PNG=$(CURDIR)/runs/release11_lane_route.png \
	LAYOUT_LEGEND=$(CURDIR)/runs/release11_lane_route_picture.txt LAYOUT_LAYERS='$(LANE_PICTURE_LAYERS)' LAYOUT_NETS=Clock \
	LAYOUT_UNITS='u_datapath/u_ffe/* u_datapath/u_state_file/* u_datapath/u_lms/* u_datapath/u_field_access/* u_eb/* u_error_fifo/* u_datapath/u_detector/* spare_*' \
	LAYOUT_WIDTH=300 LAYOUT_TARGET=lane-spares-picture QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/scripts/layout_image.tcl

lane-clean:
	rm -rf $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/objects $(LANE_WORK)/reports

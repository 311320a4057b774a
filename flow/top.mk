# Top level targets

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(CURDIR)/build/flow_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/fdts_top/base
TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Repeat the platform's list, since a value on make's command line replaces it.
# DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN.
# SLVT is kept for the clock trunk and tree, which name it explicitly.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL
# Threads by stage, as the routed top was built: the tools repeat a result
# exactly only at the same count.
TOP_CORES ?= 6
TOP_CTS_CORES ?= 8
TOP_ROUTE_CORES ?= 10

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

# Lane abstract from the lane's placed database
# Each corner is written in a session of its own: with both loaded, the fast
# view would carry the slow clock-to-output and hide hold misses here.
LANE_WORK ?= $(CURDIR)/build/flow_lane
LANE_SOURCE ?= 3_place
LANE_VIEW_WORK = $(TOP_WORK)/lane_views
LANE_VIEW_RESULTS = $(LANE_VIEW_WORK)/results/asap7/fdts_lane/base
LANE_ABSTRACT = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
	WORK_HOME=$(LANE_VIEW_WORK) \
	ABSTRACT_SOURCE=$(LANE_SOURCE)

.PHONY: top-macro-clocks top-macro-clocks-self-test top-lane-abstract top-synth top-floorplan top-place top-cts top-grt top-route top-final top-views top-limit lane-pin-slew top-check-floorplan top-record top-route-runs top-spares-picture top-port-slack top-eco top-early top-clean

top-lane-abstract:
	mkdir -p $(LANE_VIEW_RESULTS)
	cp $(LANE_WORK)/results/asap7/fdts_lane/base/$(LANE_SOURCE).odb $(LANE_VIEW_RESULTS)/
	$(TOP_PYTHON) flow/top/abstract_sdc.py \
		$(LANE_WORK)/results/asap7/fdts_lane/base/$(LANE_SOURCE).sdc $(LANE_VIEW_RESULTS)/$(LANE_SOURCE).sdc
	$(LANE_ABSTRACT) CORNERS=slow do-generate_abstract
	$(LANE_ABSTRACT) CORNERS=fast do-generate_abstract
	$(LANE_ABSTRACT) CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES)' do-generate_abstract

top-synth:
	$(TOP_ORFS) synth

top-floorplan:
	$(TOP_ORFS) floorplan

top-place:
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) NUM_CORES=$(TOP_CTS_CORES) cts

top-grt: top-cts
	$(TOP_ORFS) NUM_CORES=$(TOP_CTS_CORES) $(TOP_RESULTS)/5_1_grt.odb

top-route: top-grt
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) route

top-final: top-eco
	$(TOP_ORFS) finish
	$(MAKE) --no-print-directory -f flow/top.mk $(TOP_RESULTS)/5_6_eco_limit.odb
	$(TOP_PYTHON) flow/scripts/check_scan_chains.py --odb $(TOP_RESULTS)/6_final.odb --chains 20 21 22

# Setup at the view limit L, by threshold-voltage swaps on the routed top
# The final database is timed at SS in func with an edge of L at every data input
# (eco_limit.tcl), the RVT cells of each path under TOP_ECO_LIMIT_MARGIN ps are
# swapped to LVT on the routed database with every wire kept (eco_swaps.tcl), and
# the fill, extraction and GDS are made again. With no swap listed, the final
# database stands. On the second 1.3 build c1_ready into the C1 buffer read
# -20.8 ps at L and +4.2 ps at sign-off behind two hold buffers and RVT logic;
# 12 swaps took both to +10.9 ps.
TOP_ECO_LIMIT_MARGIN ?= 10

$(TOP_RESULTS)/5_6_eco_limit.odb: $(TOP_RESULTS)/5_4_eco.odb
	cp -p $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_before_limit.odb
	rm -f $(TOP_ECO_DIR)/vt_swaps_limit.txt
	$(TOP_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/top/eco_limit.tcl RUN_LOG_NAME_STEM=5_6_eco_limit \
	  CORNERS=slow ECO_DIR=$(TOP_ECO_DIR) ECO_SWAP_LIST=vt_swaps_limit.txt \
	  TOP_ECO_LIMIT_PS=$(patsubst slow:%,%,$(filter slow:%,$(TOP_VIEW_LIMITS))) TOP_ECO_LIMIT_MARGIN=$(TOP_ECO_LIMIT_MARGIN)
	if [ -s $(TOP_ECO_DIR)/vt_swaps_limit.txt ]; then \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_swaps.tcl RUN_LOG_NAME_STEM=5_7_eco_limit_swaps \
	    ECO_DIR=$(TOP_ECO_DIR) ECO_INPUT=5_route_before_limit.odb ECO_SWAP_LIST=vt_swaps_limit.txt && \
	  cp $(TOP_ECO_DIR)/5_route.odb $(TOP_ECO_DIR)/5_route.sdc $(TOP_RESULTS)/ && \
	  $(TOP_ORFS) finish; \
	fi
	cp -p $(TOP_RESULTS)/5_route.odb $@

# Views of the top, each corner written in a session of its own
# Every non-clock input pin of a view gets the plan's fixed transition limit L
# of its corner (TOP_VIEW_LIMITS, ps), at most the kit's 320 ps and no lower
# than release 1.0's measured 104.0 / 66.8 / 42.6 ps. top-limit times the
# routed top at L. At 160 ps (SS) c1_ready, whose budget is 450 ps of input
# delay, missed setup into the skid buffer by 1.1 ps; at 120 ps it met it
# with 6.9 ps to spare.
TOP_VIEWS ?= $(TOP_WORK)/views
TOP_VIEW_CORNERS = fast typ slow
TOP_VIEW_LIMITS = slow:120 typ:85 fast:60
VIEWS_DATA_SLEW_LIMIT ?= 320
export VIEWS_DATA_SLEW_LIMIT
TOP_LANE_VIEWS ?= $(or $(LANE_VIEWS),$(CURDIR)/build/flow_lane/views)

top-views: top-final
	for corner in $(TOP_VIEW_CORNERS); do \
	  VIEWS_DIR=$(TOP_VIEWS) VIEWS_SDC=$(CURDIR)/constraints/fdts_top.sdc VIEWS_INPUT_LIMITS='$(TOP_VIEW_LIMITS)' \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner || exit 1; \
	done
	$(TOP_PYTHON) flow/scripts/check_views.py --views $(TOP_VIEWS) --cell fdts_top \
	  --die-area "$$($(TOP_PYTHON) flow/top/outline.py $(TOP_LANE_VIEWS)/fdts_lane.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef die)" \
	  --odb $(TOP_RESULTS)/6_final.odb --corners '$(TOP_VIEW_CORNERS)' --limits '$(TOP_VIEW_LIMITS)'

# The routed top timed with an edge of L at every non-clock input, at SS and
# FF and in both modes, each in a session of its own (level_at_limit.tcl).
# LIMIT_SCALE multiplies L, so that the check can be seen to fail.
TOP_LIMIT_DIR ?= $(TOP_WORK)/limit
LIMIT_SCALE ?= 1

top-limit:
	rm -rf $(TOP_LIMIT_DIR)
	status=0; \
	for pair in $(filter slow:% fast:%,$(TOP_VIEW_LIMITS)); do \
	  corner=$${pair%%:*}; limit=$$(awk "BEGIN { print $${pair#*:} * $(LIMIT_SCALE) }"); \
	  for mode in func shift; do \
	    $(TOP_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/level_at_limit.tcl \
	      RUN_LOG_NAME_STEM=8_limit_$${corner}_$$mode CORNERS=$$corner LIMIT_PS=$$limit LIMIT_MODE=$$mode \
	      LIMIT_SDC=$(CURDIR)/constraints/fdts_top.sdc \
	      LIMIT_REPORT=$(TOP_LIMIT_DIR)/$${corner}_$$mode.txt > /dev/null 2>&1 || status=1; \
	    if [ -f $(TOP_LIMIT_DIR)/$${corner}_$$mode.txt ]; then \
	      echo "top-limit: $$corner $$mode: $$(grep -E '^(limit_ps|setup_ps|hold_ps|slew_cap_violations|verdict)' $(TOP_LIMIT_DIR)/$${corner}_$$mode.txt | tr '\n' ' ')"; \
	    else \
	      echo "top-limit: $$corner $$mode: no report (see $(TOP_WORK)/logs/asap7/fdts_top/base/8_limit_$${corner}_$$mode.log)"; status=1; \
	    fi; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "top-limit: FAIL"; exit 1; fi; echo "top-limit: PASS"

# Edges at the lanes' input pins of the routed top against the lane views'
# limit L, on the sign-off extraction, one corner and mode a session
TOP_SIGNOFF_SPEF ?= $(CURDIR)/build/signoff/fdts_top/parasitics
TOP_LANE_PINS_OUT ?= $(CURDIR)/build/sta_checks/lane_pin_slew

lane-pin-slew:
	mkdir -p $(TOP_LANE_PINS_OUT)
	status=0; \
	for pair in slow:SS fast:FF; do \
	  corner=$${pair%%:*}; label=$${pair#*:}; \
	  for mode in func shift; do \
	    $(TOP_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_pin_slew.tcl \
	      RUN_LOG_NAME_STEM=8_lane_pins_$${corner}_$$mode CORNERS=$$corner SLEW_ODB=$(TOP_RESULTS)/6_final.odb \
	      SLEW_SPEF=$(TOP_SIGNOFF_SPEF)/$$label.spef SLEW_SDC=$(CURDIR)/constraints/fdts_top.sdc \
	      SLEW_MODE=$$mode SLEW_LABEL="$$label $$mode" > $(TOP_LANE_PINS_OUT)/$${label}_$$mode.log 2>&1 || status=1; \
	    grep -h "^lane_pin_slew: [A-Z]* [a-z]*: [0-9]* lane" $(TOP_LANE_PINS_OUT)/$${label}_$$mode.log || status=1; \
	    grep -h -m 2 "^lane_pin_slew: [A-Z]* [a-z]*:   " $(TOP_LANE_PINS_OUT)/$${label}_$$mode.log; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "lane-pin-slew: FAIL"; exit 1; fi; echo "lane-pin-slew: PASS"

top-check-floorplan:
	$(TOP_PYTHON) scripts/check_top_floorplan.py $(TOP_RESULTS)/3_place.odb

# Placement record: picture, floorplan check and timing excerpts
top-record:
	IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_PNG=$(CURDIR)/runs/top_place.png \
	IMAGE_LEGEND=$(CURDIR)/runs/top_place_picture.txt IMAGE_WIDTH=1400 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/top/layout_image.tcl
	echo "Written by make -f flow/top.mk top-record with scripts/check_top_floorplan.py" > runs/top_place_floorplan.txt
	$(TOP_PYTHON) scripts/check_top_floorplan.py $(TOP_RESULTS)/3_place.odb >> runs/top_place_floorplan.txt
	$(TOP_ORFS) vars
	TOP_VARS=$(TOP_WORK)/objects/asap7/fdts_top/base/vars.tcl REPORT_FILE=$(CURDIR)/runs/top_place_timing.txt \
	openroad -no_init -no_splash -exit flow/top/report_place.tcl

# Route records from the routed top, its views and the full sign-off run
TOP_SIGNOFF ?= $(CURDIR)/build/signoff/fdts_top
TOP_PICTURE_LAYERS ?= M6 M7
TOP_PICTURE_UNITS ?= u_reg_*.* u_cfg_pipe.* u_deskew_write*.* u_frame_control.* u_read_control.* u_read_chain.* u_skid_buffer.*

top-route-runs:
	$(TOP_PYTHON) flow/scripts/route_excerpts.py --level top --work $(TOP_WORK) --views $(TOP_VIEWS) \
	  --chains 20 21 22 --signoff $(TOP_SIGNOFF)/report.json --out runs
	LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb LAYOUT_PNG=$(CURDIR)/runs/top_route.png \
	LAYOUT_LEGEND=$(CURDIR)/runs/top_route_picture.txt LAYOUT_LAYERS='$(TOP_PICTURE_LAYERS)' LAYOUT_NETS=Clock \
	LAYOUT_UNITS='$(TOP_PICTURE_UNITS)' LAYOUT_MACROS=1 LAYOUT_WIDTH=1000 LAYOUT_TARGET=top-route-runs QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/scripts/layout_image.tcl

# Routed top picture with the spare clusters in blue, for release 1.1
top-spares-picture:
	LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb LAYOUT_PNG=$(CURDIR)/runs/release11_top_route.png \
	LAYOUT_LEGEND=$(CURDIR)/runs/release11_top_route_picture.txt LAYOUT_LAYERS='$(TOP_PICTURE_LAYERS)' LAYOUT_NETS=Clock \
	LAYOUT_UNITS='u_reg_*.* u_cfg_pipe.* u_deskew_write*.* u_frame_control.* u_read_control.* u_read_chain.* u_skid_buffer.* spare_*' \
	LAYOUT_MACROS=1 LAYOUT_WIDTH=1000 LAYOUT_TARGET=top-spares-picture QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/scripts/layout_image.tcl

# Post-route ECO on the routed top
# The router's database is kept as 5_route_before_eco.odb, and the ECO's result,
# 5_4_eco.odb, takes the place of 5_route.odb, so that top-final redoes the fill,
# extraction and GDS from it. The ECO runs once for each detailed route. It
# routes the design again only if its repair changed a net; otherwise its
# result is the routed database itself, and eco/eco_result.txt says which.
TOP_ECO_DIR ?= $(TOP_WORK)/eco
TOP_ECO_ITERATIONS ?= 64

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_2_route.odb
	cp -p $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_before_eco.odb
	rm -f $(TOP_ECO_DIR)/vt_swaps.txt $(TOP_ECO_DIR)/eco_result.txt
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_DIR=$(TOP_ECO_DIR) ECO_INPUT=5_route_before_eco.odb ECO_REROUTE=all ECO_HOLD=1 \
	  ECO_ROUTE_ITERATIONS=$(TOP_ECO_ITERATIONS)
	if [ -f $(TOP_ECO_DIR)/vt_swaps.txt ]; then \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_swaps.tcl RUN_LOG_NAME_STEM=5_5_eco_swaps \
	    ECO_DIR=$(TOP_ECO_DIR) ECO_INPUT=5_route_before_eco.odb; \
	fi
	cp $(TOP_ECO_DIR)/5_route.odb $(TOP_RESULTS)/5_4_eco.odb
	cp $(TOP_ECO_DIR)/5_route.odb $(TOP_ECO_DIR)/5_route.sdc $(TOP_RESULTS)/

top-eco: top-route
	$(MAKE) --no-print-directory -f flow/top.mk $(TOP_RESULTS)/5_4_eco.odb

# Slack of the south ports and the C1 port on the routed top
top-port-slack:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/port_slack.tcl RUN_LOG_NAME_STEM=port_slack \
	  PORT_SLACK_FILE=$(CURDIR)/runs/top_route_ports.txt

# Early sign-off run on the placed database, summary kept in runs/
top-early:
	echo "Written by make -f flow/top.mk top-early (signoff run signoff/fdts_top.toml --early)" > runs/top_place_early.txt
	signoff run signoff/fdts_top.toml --early $(TOP_RESULTS)/3_place.odb >> runs/top_place_early.txt

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports

# Every macro clock pin of the routed top (SRAMs and lanes) traced back to its
# clock port. A pin is free-running through buffers and inverters, or an SRAM wclk or
# rclk behind exactly one clock gate whose ENA reaches the same driver as the port's
# enable (wen_in, ren_in) through non-inverting buffers. The lanes' pins take no gate.
# MACRO_CLOCKS_BAD=other_net, swapped or inverter breaks the first SRAM to see the
# check fail, and top-macro-clocks-self-test runs all three after the good run.
TOP_MACRO_CLOCKS_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_MACRO_CLOCKS_OUT ?= $(CURDIR)/build/sta_checks/macro_clocks
MACRO_CLOCKS_BAD ?= 0

top-macro-clocks:
	mkdir -p $(TOP_MACRO_CLOCKS_OUT)
	MACRO_CLOCKS_ODB=$(TOP_MACRO_CLOCKS_ODB) MACRO_CLOCKS_BAD=$(MACRO_CLOCKS_BAD) \
	  MACRO_CLOCKS_PORTS='clk_core lane_clk0 lane_clk1 lane_clk2 lane_clk3 reg_clk' \
	  MACRO_CLOCKS_REPORT=$(TOP_MACRO_CLOCKS_OUT)/macro_clocks$(if $(filter-out 0,$(MACRO_CLOCKS_BAD)),_bad_$(MACRO_CLOCKS_BAD)).txt \
	  openroad -no_splash -threads 1 -exit flow/scripts/macro_clocks.tcl

# Each bad input must fail with its own line, on a database with gated SRAM pins
MACRO_CLOCKS_EXPECT_other_net = ^FAIL u_sram0\.u_macro/wclk from [^ ]+ behind u_frame_control[^ ]*, ENA from .* different drivers$$
MACRO_CLOCKS_EXPECT_swapped = ^FAIL u_sram0\.u_macro/wclk from [^ ]+ behind [^ ]+, ENA follows ren_in
MACRO_CLOCKS_EXPECT_inverter = ^FAIL u_sram0\.u_macro/wclk from [^ ]+ behind [^ ]+, inverter macro_clocks_bad_inverter/Y on the ENA trace

define macro_clocks_bad_run
	rm -f $(TOP_MACRO_CLOCKS_OUT)/macro_clocks_bad_$(1).txt
	if $(MAKE) --no-print-directory -f flow/top.mk top-macro-clocks MACRO_CLOCKS_BAD=$(1); then \
	  echo "self-test: bad input $(1) passed the check"; exit 1; fi
	grep -E '$(MACRO_CLOCKS_EXPECT_$(1))' $(TOP_MACRO_CLOCKS_OUT)/macro_clocks_bad_$(1).txt || \
	  { echo "self-test: bad input $(1) failed without its expected line"; exit 1; }
	echo "self-test: bad input $(1) failed as expected"

endef

top-macro-clocks-self-test:
	rm -f $(TOP_MACRO_CLOCKS_OUT)/macro_clocks.txt
	$(MAKE) --no-print-directory -f flow/top.mk top-macro-clocks MACRO_CLOCKS_BAD=0
	grep -x 'verdict: PASS' $(TOP_MACRO_CLOCKS_OUT)/macro_clocks.txt
	$(foreach bad,other_net swapped inverter,$(call macro_clocks_bad_run,$(bad)))
	echo "self-test: good run passed, other_net, swapped and inverter failed"

# Timing checks across the hierarchy

STA_PYTHON ?= $(or $(PYTHON_EXE),python3)
STA_CHECKS_OUT ?= build/sta_checks
STA_LANE_SIGNOFF ?= build/signoff/fdts_lane
STA_TOP_SIGNOFF ?= build/signoff/fdts_top
STA_LANE_NETLIST ?= $(STA_LANE_SIGNOFF)/layout/final.v
STA_LANE_SPEF ?= $(STA_LANE_SIGNOFF)/parasitics
STA_TOP_NETLIST ?= $(STA_TOP_SIGNOFF)/layout/final.v
STA_TOP_SPEF ?= $(STA_TOP_SIGNOFF)/parasitics
STA_LANE_VIEWS ?= build/flow_lane/views

STA_LANE_INPUTS = --lane-netlist $(STA_LANE_NETLIST) --lane-spef-dir $(STA_LANE_SPEF)
STA_TOP_INPUTS = --top-netlist $(STA_TOP_NETLIST) --top-spef-dir $(STA_TOP_SPEF)

.PHONY: flat-timing clock-tree clock-tree-lane gray-bus gray-bus-lane port-buffers sta-checks sta-checks-self-test

# Both levels linked flat, every mode and corner
flat-timing:
	$(STA_PYTHON) scripts/flat_timing.py $(STA_LANE_INPUTS) $(STA_TOP_INPUTS) \
	  --lane-views $(STA_LANE_VIEWS) --out $(STA_CHECKS_OUT)/flat_timing

# Clock insertion and skew, flat and in the lane alone
clock-tree:
	$(STA_PYTHON) scripts/clock_tree_report.py $(STA_LANE_INPUTS) $(STA_TOP_INPUTS) \
	  --out $(STA_CHECKS_OUT)/clock_tree

clock-tree-lane:
	$(STA_PYTHON) scripts/clock_tree_report.py --level lane $(STA_LANE_INPUTS) \
	  --out $(STA_CHECKS_OUT)/clock_tree_lane

# Gray pointer delay and spread, flat and in the lane alone
gray-bus:
	$(STA_PYTHON) scripts/gray_bus_report.py $(STA_LANE_INPUTS) $(STA_TOP_INPUTS) \
	  --out $(STA_CHECKS_OUT)/gray_bus

gray-bus-lane:
	$(STA_PYTHON) scripts/gray_bus_report.py --level lane $(STA_LANE_INPUTS) \
	  --out $(STA_CHECKS_OUT)/gray_bus_lane

# Table of every crossing, flat at SS and FF, for the hierarchy checks document
GRAY_TABLE ?= doc/hierarchy_gray.rst
GRAY_RUN ?=

.PHONY: gray-table
gray-table:
	$(STA_PYTHON) scripts/gray_bus_report.py $(STA_LANE_INPUTS) $(STA_TOP_INPUTS) --corners slow,fast \
	  --out $(STA_CHECKS_OUT)/gray_table --rst $(GRAY_TABLE) $(if $(GRAY_RUN),--run-label '$(GRAY_RUN)')

# Top ports that go straight to a lane pin meet the lane's own port buffer
STA_TOP_FLOW_NETLIST ?= build/flow_top/results/asap7/fdts_top/base/6_final.v
STA_LANE_FLOW_NETLIST ?= build/flow_lane/results/asap7/fdts_lane/base/6_final.v

port-buffers:
	$(STA_PYTHON) scripts/port_buffers.py --top-netlist $(STA_TOP_FLOW_NETLIST) \
	  --lane-netlist $(STA_LANE_FLOW_NETLIST) --out $(STA_CHECKS_OUT)/port_buffers

# Every check, each in a make of its own
# A failing check does not stop the ones after it. Each check's exit status is
# kept beside its log, and the target fails at the end if any check failed or
# left no report. The lane-pin slew check writes into this run's folder too,
# and its report is its log, as is that of the port buffers.
STA_CHECK_REPORTS = flat-timing:flat_timing/report.txt clock-tree:clock_tree/report.txt \
  clock-tree-lane:clock_tree_lane/report.txt gray-bus:gray_bus/report.txt \
  gray-bus-lane:gray_bus_lane/report.txt port-buffers:logs/port-buffers.log \
  lane-pin-slew:logs/lane-pin-slew.log
STA_CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

sta-checks:
	@mkdir -p $(STA_CHECKS_OUT)/logs
	@rm -f $(STA_CHECKS_OUT)/summary.txt $(STA_CHECKS_OUT)/logs/*.rc
	@for pair in $(STA_CHECK_REPORTS); do \
	  check=$${pair%%:*}; report=$(STA_CHECKS_OUT)/$${pair#*:}; \
	  echo "sta-checks: $$check started at $$(date -u +%H:%M:%S)"; \
	  rm -f $$report; \
	  { $(MAKE) --no-print-directory -f $(STA_CHECKS_MAKEFILE) $$check \
	      TOP_LANE_PINS_OUT=$(abspath $(STA_CHECKS_OUT))/lane_pin_slew 2>&1; \
	    echo $$? > $(STA_CHECKS_OUT)/logs/$$check.rc; } | tee $(STA_CHECKS_OUT)/logs/$$check.log; \
	  echo "sta-checks: $$check ended at $$(date -u +%H:%M:%S), exit $$(cat $(STA_CHECKS_OUT)/logs/$$check.rc)"; \
	done
	@status=0; \
	printf '%-16s %-27s %s\n' check status report > $(STA_CHECKS_OUT)/summary.txt; \
	for pair in $(STA_CHECK_REPORTS); do \
	  check=$${pair%%:*}; report=$(STA_CHECKS_OUT)/$${pair#*:}; \
	  code=$$(cat $(STA_CHECKS_OUT)/logs/$$check.rc 2>/dev/null); \
	  if [ ! -e $$report ]; then state="FAIL (exit $${code:-none}, no report)"; status=1; \
	  elif [ "$$code" = 0 ]; then state=PASS; \
	  else state="FAIL (exit $${code:-none})"; status=1; fi; \
	  printf '%-16s %-27s %s\n' $$check "$$state" $$report >> $(STA_CHECKS_OUT)/summary.txt; \
	done; \
	if [ $$status = 0 ]; then echo "sta-checks: PASS" >> $(STA_CHECKS_OUT)/summary.txt; \
	else echo "sta-checks: FAIL" >> $(STA_CHECKS_OUT)/summary.txt; fi; \
	echo "sta-checks: summary in $(STA_CHECKS_OUT)/summary.txt"; \
	cat $(STA_CHECKS_OUT)/summary.txt; \
	exit $$status

# Each check on a bad input, which must fail
sta-checks-self-test:
	$(STA_PYTHON) scripts/flat_timing.py --self-test $(STA_LANE_INPUTS) $(STA_TOP_INPUTS) \
	  --lane-views $(STA_LANE_VIEWS) --out $(STA_CHECKS_OUT)/flat_timing
	$(STA_PYTHON) scripts/clock_tree_report.py --self-test $(STA_LANE_INPUTS) $(STA_TOP_INPUTS) --out $(STA_CHECKS_OUT)/clock_tree
	$(STA_PYTHON) scripts/gray_bus_report.py --self-test $(STA_LANE_INPUTS) --out $(STA_CHECKS_OUT)/gray_bus
	$(STA_PYTHON) scripts/port_buffers.py --self-test --top-netlist $(STA_TOP_FLOW_NETLIST) \
	  --lane-netlist $(STA_LANE_FLOW_NETLIST) --out $(STA_CHECKS_OUT)/port_buffers_self_test

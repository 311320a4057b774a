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

sta-checks: flat-timing clock-tree gray-bus port-buffers lane-pin-slew

# Each check on a bad input, which must fail
sta-checks-self-test:
	$(STA_PYTHON) scripts/flat_timing.py --self-test $(STA_LANE_INPUTS) $(STA_TOP_INPUTS) \
	  --lane-views $(STA_LANE_VIEWS) --out $(STA_CHECKS_OUT)/flat_timing
	$(STA_PYTHON) scripts/clock_tree_report.py --self-test $(STA_LANE_INPUTS) --out $(STA_CHECKS_OUT)/clock_tree
	$(STA_PYTHON) scripts/gray_bus_report.py --self-test $(STA_LANE_INPUTS) --out $(STA_CHECKS_OUT)/gray_bus
	$(STA_PYTHON) scripts/port_buffers.py --self-test --top-netlist $(STA_TOP_FLOW_NETLIST) \
	  --lane-netlist $(STA_LANE_FLOW_NETLIST) --out $(STA_CHECKS_OUT)/port_buffers_self_test

# Gate-level scan and reset simulations

SIM_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIM_WORK ?= $(CURDIR)/build/gate_sims

# Take the flow's Verilog when it exists, else write it from the database
SIM_LANE_BASE ?= $(CURDIR)/build/flow_lane/results/asap7/fdts_lane/base
SIM_TOP_BASE ?= $(CURDIR)/build/flow_top/results/asap7/fdts_top/base
SIM_LANE_NETLIST ?= $(firstword $(wildcard $(SIM_LANE_BASE)/6_final.v) $(SIM_LANE_BASE)/6_final.odb)
SIM_TOP_NETLIST ?= $(firstword $(wildcard $(SIM_TOP_BASE)/6_final.v) $(SIM_TOP_BASE)/6_final.odb)

SIM_SCAN = $(SIM_PYTHON) scripts/scan_shift_sim.py
SIM_RESET = $(SIM_PYTHON) scripts/reset_x_sim.py --read-status

.PHONY: sim-scan-lane sim-scan-top sim-reset-rtl sim-reset-lane sim-reset-top gate-sims sim-self-test

sim-scan-lane:
	$(SIM_SCAN) --top fdts_lane --netlist $(SIM_LANE_NETLIST) --out $(SIM_WORK)/scan_lane

sim-scan-top:
	$(SIM_SCAN) --top fdts_top --netlist $(SIM_TOP_NETLIST) --lane-netlist $(SIM_LANE_NETLIST) \
	  --out $(SIM_WORK)/scan_top

sim-reset-rtl:
	$(SIM_RESET) --rtl --top fdts_lane --out $(SIM_WORK)/reset_lane_rtl
	$(SIM_RESET) --rtl --top fdts_top --out $(SIM_WORK)/reset_top_rtl

sim-reset-lane:
	$(SIM_RESET) --top fdts_lane --netlist $(SIM_LANE_NETLIST) --out $(SIM_WORK)/reset_lane

sim-reset-top:
	$(SIM_RESET) --top fdts_top --netlist $(SIM_TOP_NETLIST) --lane-netlist $(SIM_LANE_NETLIST) \
	  --out $(SIM_WORK)/reset_top

gate-sims: sim-scan-lane sim-scan-top sim-reset-rtl sim-reset-lane sim-reset-top

# Each check must fail on a copy of the netlist with a fault put in
sim-self-test:
	$(SIM_SCAN) --self-test --top fdts_lane --netlist $(SIM_LANE_NETLIST) --out $(SIM_WORK)/scan_lane_self_test
	$(SIM_SCAN) --self-test --top fdts_top --netlist $(SIM_TOP_NETLIST) --lane-netlist $(SIM_LANE_NETLIST) \
	  --out $(SIM_WORK)/scan_top_self_test
	$(SIM_RESET) --self-test --top fdts_lane --netlist $(SIM_LANE_NETLIST) --out $(SIM_WORK)/reset_lane_self_test
	$(SIM_RESET) --self-test --top fdts_top --netlist $(SIM_TOP_NETLIST) --lane-netlist $(SIM_LANE_NETLIST) \
	  --out $(SIM_WORK)/reset_top_self_test

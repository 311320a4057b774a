# Area and power checks on the final databases

POWER_PYTHON ?= $(or $(PYTHON_EXE),python3)
POWER_CHECKS_OUT ?= build/power_checks
POWER_LANE_ODB ?= build/flow_lane/results/asap7/fdts_lane/base/6_final.odb
POWER_TOP_ODB ?= build/flow_top/results/asap7/fdts_top/base/6_final.odb
POWER_LANE_VIEWS ?= build/flow_lane/views
POWER_LANE_NETLIST ?= $(basename $(POWER_LANE_ODB)).v
POWER_LANE_VCD ?= $(POWER_CHECKS_OUT)/workload/fdts_lane_workload.vcd
POWER_TOP_NETLIST ?= $(basename $(POWER_TOP_ODB)).v
POWER_TOP_VCD ?= $(POWER_CHECKS_OUT)/workload_top/fdts_top_workload.vcd
POWER_BENCH ?= tb/fdts_tb.sv
POWER_VCD_OPTIONS ?=
POWER_IR_OPTIONS ?=
POWER_IR_RAILS = $(POWER_PYTHON) scripts/ir_rails.py --lane $(POWER_LANE_ODB) --top $(POWER_TOP_ODB) \
  --lane-views $(POWER_LANE_VIEWS) --lane-activity $(POWER_LANE_VCD) --top-activity $(POWER_TOP_VCD) --threads 2

.PHONY: cell-share cell-share-lane lane-vcd top-vcd ir-rails ir-rails-lane ir-rails-bad-scope power-checks

# Utilization and SLVT share per level and in all
cell-share:
	$(POWER_PYTHON) scripts/cell_share.py --lane $(POWER_LANE_ODB) --top $(POWER_TOP_ODB) \
	  --out $(POWER_CHECKS_OUT)/cell_share

cell-share-lane:
	$(POWER_PYTHON) scripts/cell_share.py --only lane --lane $(POWER_LANE_ODB) \
	  --out $(POWER_CHECKS_OUT)/cell_share_lane

# Lane activity from the bench's workload run, the lane at gate level
lane-vcd: $(POWER_LANE_VCD)

$(POWER_LANE_VCD): $(POWER_LANE_NETLIST) $(POWER_LANE_ODB) scripts/power/workload_vcd.py $(POWER_BENCH) \
  tests/cases/sustained/info.txt
	$(POWER_PYTHON) scripts/power/workload_vcd.py --netlist $(POWER_LANE_NETLIST) --odb $(POWER_LANE_ODB) \
	  --bench $(POWER_BENCH) $(POWER_VCD_OPTIONS) --out $(dir $@) --vcd $@

# Top activity from the same window, the top at gate level and the four lanes at RTL
top-vcd: $(POWER_TOP_VCD)

$(POWER_TOP_VCD): $(POWER_TOP_NETLIST) $(POWER_TOP_ODB) scripts/power/workload_vcd.py $(POWER_BENCH) \
  tests/cases/sustained/info.txt
	$(POWER_PYTHON) scripts/power/workload_vcd.py --level top --netlist $(POWER_TOP_NETLIST) --odb $(POWER_TOP_ODB) \
	  --bench $(POWER_BENCH) $(POWER_VCD_OPTIONS) --out $(dir $@) --vcd $@

# Static IR drop per rail, two OpenROAD threads
ir-rails: $(POWER_LANE_VCD) $(POWER_TOP_VCD)
	$(POWER_IR_RAILS) $(POWER_IR_OPTIONS) --out $(POWER_CHECKS_OUT)/ir

# Show the top's annotation check failing on a scope that holds none of its pins
ir-rails-bad-scope: $(POWER_LANE_VCD) $(POWER_TOP_VCD)
	! $(POWER_IR_RAILS) --top-scope fdts_tb/dut/u_lane0 --out $(POWER_CHECKS_OUT)/ir_bad_scope
	grep "^FAIL top: .* of pins annotated from" $(POWER_CHECKS_OUT)/ir_bad_scope/ir_rails.txt

ir-rails-lane: $(POWER_LANE_VCD)
	$(POWER_PYTHON) scripts/ir_rails.py --only lane --lane $(POWER_LANE_ODB) --lane-activity $(POWER_LANE_VCD) \
	  --threads 2 $(POWER_IR_OPTIONS) --out $(POWER_CHECKS_OUT)/ir_lane

power-checks: cell-share ir-rails

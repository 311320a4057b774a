# Astilbe-FDTS build

PYTHON ?= python3
SIGNOFF ?= signoff

include flow/lane.mk
-include flow/top.mk
include flow/sim.mk
include flow/sta_checks.mk
include flow/power_checks.mk
include flow/fifo_bench.mk
include eco/base.mk
include eco/spares.mk

.PHONY: model cases bench lane-bench frames-bench bench-assert bench-assert-self-test mutants test early-lane early-top early-top-place ci ci-function ci-layout

# Reference model and cases
model:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) tests/gen/make_cases.py
	$(PYTHON) tests/gen/make_limits.py
	$(PYTHON) tests/gen/make_frames.py

# Testbench on the RTL through the sign-off command
bench:
	$(SIGNOFF) run signoff/fdts_top.toml --only lock,design,bench --out build/signoff_bench

# Lane bench: LOCK_LOST with a clearing write in the cycle of a loss, and lane
# resets that cut the end of a sync mark. The sign-off command counts both runs
# for coverage and mutants but not at a release, so they run here in CI and in
# every sign-off run.
VERILATOR ?= verilator
LANE_BENCH_WORK ?= build/lane_bench
LANE_BENCH_JOBS ?= 4
LANE_BENCH_FILES = $(shell $(PYTHON) flow/scripts/design_files.py $(CURDIR) designs/fdts_lane.json files)

lane-bench:
	mkdir -p $(LANE_BENCH_WORK)
	$(VERILATOR) --binary --timing -Wno-fatal --assert --timescale 1ns/1ps -j $(LANE_BENCH_JOBS) --top-module fdts_lane_tb \
	  -Mdir $(LANE_BENCH_WORK)/obj tb/icg_model.sv $(LANE_BENCH_FILES) tb/fdts_lane_tb.sv \
	  > $(LANE_BENCH_WORK)/build.log 2>&1 || { tail -n 20 $(LANE_BENCH_WORK)/build.log; exit 1; }
	@failed=""; \
	for test in lock_lost cut_sync; do \
	  log=$(LANE_BENCH_WORK)/$$test.log; \
	  echo "lane-bench: running $$test"; \
	  $(LANE_BENCH_WORK)/obj/Vfdts_lane_tb +test=$$test > $$log 2>&1; \
	  grep "^BENCH FAIL at" $$log | head -n 5; \
	  grep "^lane: \|^BENCH PASS\|^BENCH FAIL:" $$log; \
	  grep -qx "BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "lane-bench: failed:$$failed"; exit 1; fi

# Frames bench
# The frame timing runs of fdts_tb with assertions on, in a build of their own.
# stall_lane_reset and stall_disable are in no sign-off list, because the list
# is full, so they run only here. FRAMES_BENCH_SRC names another tree to build.
FRAMES_BENCH_JOBS ?= 2
FRAMES_BENCH_SRC ?= .

frames-bench:
	$(MAKE) --no-print-directory bench-assert BENCH_ASSERT_WORK=build/frames_bench \
	  BENCH_ASSERT_SRC=$(FRAMES_BENCH_SRC) BENCH_ASSERT_JOBS=$(FRAMES_BENCH_JOBS) \
	  BENCH_ASSERT_RUNS='late_track stall_overflow stall_lane_reset stall_disable'

# Testbench with assertions on
# The sign-off command builds the bench without Verilator's --assert, so the
# RTL's assertions, the clock-gate checks among them, are judged here in every
# run of the bench. bench-assert-self-test breaks one gate's enable in a copy
# and must see its check fail.
BENCH_ASSERT_WORK ?= build/bench_assert
BENCH_ASSERT_JOBS ?= 4
BENCH_ASSERT_SRC ?= .
BENCH_ASSERT_RUNS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(p.split("=", 1)[1] \
  for p in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_ASSERT_FILES = $(shell $(PYTHON) flow/scripts/design_files.py $(BENCH_ASSERT_SRC) design.json files)

bench-assert:
	rm -rf $(BENCH_ASSERT_WORK)/runs
	mkdir -p $(BENCH_ASSERT_WORK)/runs
	@echo "bench-assert: building fdts_tb with --assert from $(BENCH_ASSERT_SRC)"
	$(VERILATOR) --binary --timing -Wno-fatal --assert --timescale 1ns/1ps -j $(BENCH_ASSERT_JOBS) \
	  --top-module fdts_tb -Mdir $(BENCH_ASSERT_WORK)/obj -I$(BENCH_ASSERT_SRC)/tb \
	  $(BENCH_ASSERT_SRC)/rtl/models/fakeregfile_128x64.v $(BENCH_ASSERT_SRC)/tb/icg_model.sv $(BENCH_ASSERT_FILES) $(BENCH_ASSERT_SRC)/tb/fdts_tb.sv \
	  > $(BENCH_ASSERT_WORK)/build.log 2>&1 || { tail -n 20 $(BENCH_ASSERT_WORK)/build.log; exit 1; }
	@echo "bench-assert: running $(words $(BENCH_ASSERT_RUNS)) runs"
	@for run in $(BENCH_ASSERT_RUNS); do echo $$run; done | xargs -P $(BENCH_ASSERT_JOBS) -I RUN \
	  sh -c '$(BENCH_ASSERT_WORK)/obj/Vfdts_tb +test=RUN +period_ns=1 > $(BENCH_ASSERT_WORK)/runs/RUN.log 2>&1; \
	  echo $$? > $(BENCH_ASSERT_WORK)/runs/RUN.rc'
	@status=0; \
	for run in $(BENCH_ASSERT_RUNS); do \
	  log=$(BENCH_ASSERT_WORK)/runs/$$run.log; \
	  failures=$$(grep -c "Assertion failed\|^%Error\|^BENCH FAIL" $$log); \
	  if grep -qx "BENCH PASS" $$log && [ "$$(cat $(BENCH_ASSERT_WORK)/runs/$$run.rc)" = 0 ] && [ $$failures = 0 ]; then \
	    echo "bench-assert: $$run passed"; \
	  else \
	    echo "bench-assert: $$run FAILED ($$failures failure lines)"; grep -m 3 "Assertion failed\|^%Error\|^BENCH FAIL" $$log; status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "bench-assert: PASS"; else echo "bench-assert: FAIL"; fi; \
	exit $$status

bench-assert-self-test:
	rm -rf $(BENCH_ASSERT_WORK)/bad_src
	mkdir -p $(BENCH_ASSERT_WORK)/bad_src
	cp -R rtl tb design.json $(BENCH_ASSERT_WORK)/bad_src/
	sed -i 's/assign word_load = !rst_n || word_boundary;/assign word_load = !rst_n || (frame_active \&\& slot == 3'"'"'d7);/' \
	  $(BENCH_ASSERT_WORK)/bad_src/rtl/lane/fdts_datapath.sv
	grep -q 'assign word_load = !rst_n || (frame_active && slot == 3.d7);' $(BENCH_ASSERT_WORK)/bad_src/rtl/lane/fdts_datapath.sv
	@echo "bench-assert-self-test: the word register's gate opens on slot 7 alone in the copy"
	! $(MAKE) --no-print-directory bench-assert BENCH_ASSERT_SRC=$(BENCH_ASSERT_WORK)/bad_src \
	  BENCH_ASSERT_WORK=$(BENCH_ASSERT_WORK)/bad BENCH_ASSERT_RUNS=workload > $(BENCH_ASSERT_WORK)/self_test.log 2>&1
	grep "u_word_check" $(BENCH_ASSERT_WORK)/bad/runs/workload.log | head -n 1
	@echo "bench-assert-self-test: PASS, the broken enable fails its check"

mutants:
	$(SIGNOFF) run signoff/fdts_top.toml --only mutants --out build/signoff_mutants

test: model bench

# Constraints and taps before routing
early-lane: lane-gpl
	$(SIGNOFF) run signoff/fdts_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb

# The top synthesizes against the lane's views, taken from the placed lane.
# The full flow reads the routed lane's views at every step instead, since the
# flow redoes every step when the views change.
EARLY_LANE_VIEWS = build/flow_top/lane_views/results/asap7/fdts_lane/base

early-top: lane-place
	$(MAKE) --no-print-directory -f flow/top.mk top-lane-abstract
	$(MAKE) --no-print-directory -f flow/top.mk top-synth LANE_VIEWS=$(CURDIR)/$(EARLY_LANE_VIEWS)
	$(SIGNOFF) run signoff/fdts_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D lane_views=$(EARLY_LANE_VIEWS)

# Continuous integration: function and layout side by side
ci-function: model
	$(SIGNOFF) run signoff/fdts_top.toml --only lock,design,bench,mutants,coverage --out build/ci_top_function
	$(SIGNOFF) run signoff/fdts_lane.toml --only lock,design,coverage --out build/ci_lane_function
	$(MAKE) --no-print-directory lane-bench
	$(MAKE) --no-print-directory frames-bench
	$(MAKE) --no-print-directory fifo-bench
	$(MAKE) --no-print-directory bench-assert
	$(MAKE) --no-print-directory bench-assert-self-test

# The top is placed on the placed lane's views, so that its floorplan check
# (spare clusters and port buffers among them) runs in CI too
early-top-place: early-top
	$(MAKE) --no-print-directory -f flow/top.mk top-place LANE_VIEWS=$(CURDIR)/$(EARLY_LANE_VIEWS)
	$(MAKE) --no-print-directory -f flow/top.mk top-check-floorplan

ci-layout:
	$(MAKE) --no-print-directory early-lane
	$(MAKE) --no-print-directory early-top-place

# The two halves run side by side as separate makes, because the flow's own
# makefiles lose targets when they share a parallel job server.
ci:
	mkdir -p build
	( $(MAKE) --no-print-directory ci-function > build/ci_function.log 2>&1; echo $$? > build/ci_function.rc ) & \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait; \
	echo "ci: function checks"; cat build/ci_function.log; \
	function=$$(cat build/ci_function.rc); \
	echo "ci: layout exit $$layout, function exit $$function"; \
	test $$layout -eq 0 && test $$function -eq 0

# Full build and sign-off
# Each level is built to GDS and its views, then judged by the sign-off command,
# and the project's own checks run on the final netlists and databases. A level
# that is OPEN exits 0. flow/scripts/signoff_all.sh runs the lane's sign-off
# beside the top's build, and the top's sign-off beside the gate simulations,
# power checks and hand-off views, with thread counts that add up to the
# machine. Every step runs even when an earlier one failed, and the target
# fails at the end if any did. SIGNOFF_FLAGS goes to both sign-off runs, for
# example make signoff SIGNOFF_FLAGS='--release', which compares the figures
# with runs/signoff.csv; --record goes in a run of its own.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6
HANDOFF ?= build/handoff

.PHONY: signoff signoff-lane signoff-top handoff pin-table

signoff-lane:
	$(MAKE) --no-print-directory -f flow/lane.mk lane-views
	$(SIGNOFF) run signoff/fdts_lane.toml -j $(SIGNOFF_JOBS)

signoff-top:
	$(MAKE) --no-print-directory -f flow/top.mk top-views
	$(SIGNOFF) run signoff/fdts_top.toml -j $(SIGNOFF_JOBS)

# Hand-off views of both levels: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode.
# The manifest check runs even when writing failed, so that its verdict is always seen.
handoff:
	$(PYTHON) flow/scripts/handoff.py --out $(HANDOFF) \
	  --level fdts_lane=$(LANE_RESULTS),$(LANE_VIEWS) \
	  --level fdts_top=$(TOP_RESULTS),$(TOP_VIEWS); \
	written=$$?; \
	$(PYTHON) scripts/check_handoff.py $(HANDOFF)/MANIFEST.json && test $$written -eq 0

# Pin table of the top's abstract, included by the integration notes
pin-table:
	$(PYTHON) scripts/pin_table.py --lef $(TOP_VIEWS)/fdts_top.lef --out doc/integration_pins.rst \
	  $(if $(PIN_RUN),--run '$(PIN_RUN)')

signoff:
	MAKE='$(MAKE)' SIGNOFF='$(SIGNOFF)' SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' bash flow/scripts/signoff_all.sh

# Asynchronous FIFO reset bench

# The bench replaces fdts_sync2 with tb/sync2_lag_model.sv, which can make a
# synchronizer's first stage late. FIFO_BENCH_SRC names the tree whose RTL is
# placed, and the testbench always comes from this one.
VERILATOR ?= verilator
FIFO_BENCH_WORK ?= build/fifo_bench
FIFO_BENCH_SRC ?= .
FIFO_BENCH_JOBS ?= 3
FIFO_BENCH_RTL = $(addprefix $(FIFO_BENCH_SRC)/rtl/, common/fdts_clock_gate.sv common/fdts_gate_check.sv \
  lane/fdts_fifo_reset.sv lane/fdts_async_fifo.sv)

.PHONY: fifo-bench

# Verilator exits with 0 after a failed assertion once the error limit is
# raised, so the log is searched for assertion failures as well
fifo-bench:
	mkdir -p $(FIFO_BENCH_WORK)
	rm -f $(FIFO_BENCH_WORK)/run.log $(FIFO_BENCH_WORK)/run.rc
	@echo "fifo-bench: building fdts_async_fifo_tb with --assert from $(FIFO_BENCH_SRC)"
	$(VERILATOR) --binary --timing -Wno-fatal --assert --timescale 1ns/1ps -j $(FIFO_BENCH_JOBS) \
	  --top-module fdts_async_fifo_tb -Mdir $(FIFO_BENCH_WORK)/obj \
	  tb/icg_model.sv tb/sync2_lag_model.sv $(FIFO_BENCH_RTL) tb/fdts_async_fifo_tb.sv \
	  > $(FIFO_BENCH_WORK)/build.log 2>&1 || { tail -n 20 $(FIFO_BENCH_WORK)/build.log; exit 1; }
	@echo "fifo-bench: running"
	$(FIFO_BENCH_WORK)/obj/Vfdts_async_fifo_tb +verilator+error+limit+100 > $(FIFO_BENCH_WORK)/run.log 2>&1; \
	  echo $$? > $(FIFO_BENCH_WORK)/run.rc
	@grep "^fifo: \|^FIFO BENCH\|Assertion failed\|%Error" $(FIFO_BENCH_WORK)/run.log || true
	@status=$$(cat $(FIFO_BENCH_WORK)/run.rc); \
	if [ "$$status" = 0 ] && grep -qx "FIFO BENCH PASS" $(FIFO_BENCH_WORK)/run.log && \
	  ! grep -q "^FIFO BENCH FAIL\|Assertion failed\|%Error" $(FIFO_BENCH_WORK)/run.log; then \
	  echo "fifo-bench: PASS"; \
	else \
	  echo "fifo-bench: FAIL (exit status $$status)"; exit 1; \
	fi

# SIMULATION
# The top-level testbench, built by Verilator as sign-off builds it, and run by poppy.
BENCH_DIR ?= build/bench
BENCH_TESTS ?= workload latency lists checks tags registers core_reset ctl_reset resets_min \
  timeout_unanswered timeout_visit timeout_all core_reset_edge ctl_reset_edge timeout_zero_straight \
  timeout_divert_start
BENCH_PERIOD_NS ?= 1.0
BENCH_SEED ?= 1
BENCH_THREADS ?= 4
BENCH_FILES := tb/margam_te_tb_pkg.sv tb/margam_te_tb.sv
BENCH_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
BENCH_SOURCES = $(BENCH_FILES) $(shell cat rtl/files.f) $(wildcard macros/*.sv) $(BENCH_CELLS)

.PHONY: bench bench-poppy

$(BENCH_DIR)/verilator/Vmargam_te_tb: $(BENCH_SOURCES) tb/margam_te_tb_tests.svh rtl/files.f
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Itb --top-module margam_te_tb -Mdir $(BENCH_DIR)/verilator $(BENCH_SOURCES) \
		> $(BENCH_DIR)/verilator.log 2>&1 || (tail -20 $(BENCH_DIR)/verilator.log; exit 1)

# Each run passes when its last line from the bench is BENCH PASS.
bench: $(BENCH_DIR)/verilator/Vmargam_te_tb
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  $< +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  result=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -n 1); \
	  echo "$$test: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

$(BENCH_DIR)/poppy.f: $(BENCH_SOURCES) rtl/files.f
	mkdir -p $(BENCH_DIR)
	printf '%s\n' --timescale 1ns/1ps -I tb $(BENCH_SOURCES) > $@

bench-poppy: $(BENCH_DIR)/poppy.f
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  poppy sim -f $< --top margam_te_tb --seed $(BENCH_SEED) --threads 1 \
	    +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.poppy.log 2>&1; \
	  result=$$(grep -x 'BENCH PASS\|BENCH FAIL.*' $(BENCH_DIR)/$$test.poppy.log | tail -n 1); \
	  echo "$$test: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

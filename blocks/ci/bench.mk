CI_BENCH_RTL   := $(wildcard blocks/ci/rtl/*.sv) $(wildcard blocks/ci/rtl/ram/*.sv)
CI_BENCH_TB    := blocks/ci/tb/ci_tb.sv
CI_BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module ci_tb
CI_BENCH_DIR   ?= build/ci/bench

# Runs of the bench; commas separate the plusargs of one run. The core reset
# seeds are ones whose draws reach the window in which a pointer cleared too
# early would show a stale word.
CI_BENCH_RUNS ?= +test=traffic +test=traffic,+seed=2 +test=core_reset +test=core_reset,+seed=7 \
	+test=bus_reset +test=bus_reset,+seed=2 +test=debug

.PHONY: bench-ci

bench-ci: $(CI_BENCH_DIR)/ci_tb
	@failed=0; \
	for run in $(CI_BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d + | tr , .); \
	  log=$(CI_BENCH_DIR)/run.$$name.log; \
	  timeout 60 $(CI_BENCH_DIR)/ci_tb $$(echo $$run | tr , ' ') > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -v -E '^(- |FIGURE )' $$log | grep -v '^ *$$' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name: $$verdict ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

$(CI_BENCH_DIR)/ci_tb: $(CI_BENCH_RTL) $(CI_BENCH_TB)
	@mkdir -p $(@D)
	verilator $(CI_BENCH_FLAGS) -Mdir $(@D) -o ci_tb $(CI_BENCH_RTL) $(CI_BENCH_TB) \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

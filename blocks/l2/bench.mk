L2_BENCH_RTL       := $(wildcard blocks/l2/rtl/*.sv) $(wildcard blocks/l2/rtl/ram/*.sv)
L2_BENCH_TB        := blocks/l2/tb/l2_tb.sv
L2_BENCH_FLAGS     := --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module l2_tb
L2_BENCH_PERIOD_NS ?= 1.0

# Runs of the bench; commas separate the plusargs of one run
L2_BENCH_RUNS ?= +test=traffic +test=traffic,+seed=2 +test=resets +test=resets,+seed=2 +test=resets,+seed=3 \
	+test=random_resets +test=random_resets,+seed=2

.PHONY: bench-l2

bench-l2: build/bench/l2/l2_tb
	$(call l2_bench_runs,build/bench/l2)

# BUILD
build/bench/l2/l2_tb: $(L2_BENCH_RTL) $(L2_BENCH_TB)
	@mkdir -p $(@D)
	verilator $(L2_BENCH_FLAGS) -Mdir $(@D) -o l2_tb $(L2_BENCH_RTL) $(L2_BENCH_TB) \
	  > build/bench/l2.build.log 2>&1 || { tail -n 20 build/bench/l2.build.log; exit 1; }

# RUNS
# A run passes only if it exits cleanly, prints no failure and ends with
# BENCH PASS ahead of the simulator's own closing lines.
define l2_bench_runs
	@failed=0; \
	for run in $(L2_BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d +); \
	  log=$(1)/run.$$name.log; \
	  timeout 60 $(1)/l2_tb $$(echo $$run | tr , ' ') +period_ns=$(L2_BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -v -E '^(- |FIGURE )' $$log | grep -v '^ *$$' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name: $$verdict ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

CORE_BENCH_RTL       := $(wildcard blocks/core/rtl/*.sv) $(wildcard blocks/core/rtl/ram/*.sv)
CORE_BENCH_TB        := blocks/core/tb/core_tb.sv
core_bench_images    := program expected $(foreach name,counters replacement jumps resets,program_$(name) expected_$(name))
CORE_BENCH_IMAGE     := $(patsubst %,blocks/core/tb/%.hex,$(core_bench_images))
CORE_BENCH_FLAGS     := --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module core_tb
CORE_BENCH_PERIOD_NS ?= 1.0

# Runs of the bench; commas separate the plusargs of one run. The reset
# runs go with a core clock of 1.2 ns and a bus clock of 2.4 ns, and
# with the bus faster than the core.
core_bench_slow_bus      := +period_ns=1.2,+bus_period_ns=2.4
core_bench_fast_bus      := +bus_period_ns=0.7
core_bench_reset_runs    := $(foreach test,core_reset_idle bus_reset_load bus_reset_refill bus_reset_fetch bus_reset_write, \
                              +test=$(test),$(core_bench_slow_bus) +test=$(test),$(core_bench_fast_bus))

CORE_BENCH_RUNS ?= +test=program +test=program,+seed=2 +test=core_reset +test=bus_reset +test=debug \
                   +test=counters +test=counters,$(core_bench_slow_bus) +test=replacement +test=jumps \
                   $(core_bench_reset_runs)

.PHONY: bench-core bench-core-small

bench-core: build/bench/core/core_tb
	$(call core_bench_runs,build/bench/core)

# The reduced core has no data cache, so it has no replacement to test.
bench-core-small: CORE_BENCH_RUNS := $(filter-out +test=replacement,$(CORE_BENCH_RUNS))
bench-core-small: build/bench/core_small/core_tb
	$(call core_bench_runs,build/bench/core_small)

# IMAGE
# The committed image must be what its generator writes today.
build/bench/core_image.ok: blocks/core/tb/make_program.tcl $(CORE_BENCH_IMAGE)
	@mkdir -p build/bench/core_image
	tclsh blocks/core/tb/make_program.tcl build/bench/core_image
	for name in $(core_bench_images); do cmp build/bench/core_image/$$name.hex blocks/core/tb/$$name.hex || exit 1; done
	@touch $@

# BUILD
build/bench/core/core_tb: $(CORE_BENCH_RTL) $(CORE_BENCH_TB) build/bench/core_image.ok
	@mkdir -p $(@D)
	verilator $(CORE_BENCH_FLAGS) -Mdir $(@D) -o core_tb $(CORE_BENCH_RTL) $(CORE_BENCH_TB) \
	  > build/bench/core.build.log 2>&1 || { tail -n 20 build/bench/core.build.log; exit 1; }

build/bench/core_small/core_tb: $(CORE_BENCH_RTL) $(CORE_BENCH_TB) build/bench/core_image.ok
	@mkdir -p $(@D)
	verilator $(CORE_BENCH_FLAGS) -DCORE_SMALL -Mdir $(@D) -o core_tb $(CORE_BENCH_RTL) $(CORE_BENCH_TB) \
	  > build/bench/core_small.build.log 2>&1 || { tail -n 20 build/bench/core_small.build.log; exit 1; }

# RUNS
# A run passes only if it exits cleanly, prints no failure and ends with
# BENCH PASS ahead of the simulator's own closing lines.
define core_bench_runs
	@failed=0; \
	for run in $(CORE_BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d +); \
	  log=$(1)/run.$$name.log; \
	  timeout 60 $(1)/core_tb $$(echo $$run | tr , ' ') +period_ns=$(CORE_BENCH_PERIOD_NS) > $$log 2>&1; \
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

# The drop's files replace the release-1 files of the same name.
core_drop_rtl             := $(wildcard blocks/core/rtl_drop/*.sv)
CORE_DROP_BENCH_RTL       := $(sort $(core_drop_rtl) \
                               $(filter-out $(addprefix blocks/core/rtl/,$(notdir $(core_drop_rtl))), \
                                 $(wildcard blocks/core/rtl/*.sv))) \
                             $(wildcard blocks/core/rtl/ram/*.sv)
CORE_DROP_BENCH_TB        := $(CORE_BENCH_TB) blocks/core/tb/btb_monitor.sv
CORE_DROP_BENCH_IMAGE     := blocks/core/tb/program_drop.hex blocks/core/tb/expected_drop.hex

# The release-1 runs, in which the monitor also requires the jumps run to send
# a JALR with a target that is not word aligned through a taken entry, then
# the drop's program with every BTB case required
CORE_DROP_BENCH_RUNS ?= $(CORE_BENCH_RUNS) \
  +test=program,+image=drop,+btb_cases +test=program,+image=drop,+btb_cases,+seed=2 \
  +test=core_reset,+image=drop,+btb_cases +test=bus_reset,+image=drop,+btb_cases \
  +test=debug,+image=drop,+btb_cases

.PHONY: bench-core-drop

bench-core-drop: CORE_BENCH_RUNS := $(CORE_DROP_BENCH_RUNS)
bench-core-drop: build/bench/core_drop/core_tb
	$(call core_bench_runs,build/bench/core_drop)

# IMAGE
build/bench/core_drop_image.ok: blocks/core/tb/make_program_drop.tcl $(CORE_DROP_BENCH_IMAGE)
	@mkdir -p build/bench/core_drop_image
	tclsh blocks/core/tb/make_program_drop.tcl build/bench/core_drop_image
	cmp build/bench/core_drop_image/program_drop.hex blocks/core/tb/program_drop.hex
	cmp build/bench/core_drop_image/expected_drop.hex blocks/core/tb/expected_drop.hex
	@touch $@

# BUILD
build/bench/core_drop/core_tb: $(CORE_DROP_BENCH_RTL) $(CORE_DROP_BENCH_TB) build/bench/core_image.ok \
                               build/bench/core_drop_image.ok
	@mkdir -p $(@D)
	verilator $(CORE_BENCH_FLAGS) -Mdir $(@D) -o core_tb $(CORE_DROP_BENCH_RTL) $(CORE_DROP_BENCH_TB) \
	  > build/bench/core_drop.build.log 2>&1 || { tail -n 20 build/bench/core_drop.build.log; exit 1; }

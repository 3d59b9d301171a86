FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SHELL := /bin/bash
.DEFAULT_GOAL := test

.PHONY: test test-unit e2e-core-small coupling

-include blocks/core/flow.mk
-include blocks/core/bench.mk
-include blocks/core/bench_drop.mk
-include blocks/core/flow_drop.mk
-include blocks/ci/flow.mk
-include blocks/ci/bench.mk
-include scripts/judge/judge.mk
-include scripts/gds/gds.mk
-include blocks/l2/model.mk
-include blocks/l2/flow.mk
-include blocks/l2/bench.mk

# CI ENTRY
test:
	scripts/test_all.sh

test-unit:
	tests/run.sh unit

# REDUCED CORE
# Outside CI: about an hour, with its own noise run ahead of its recovery.
e2e-core-small:
	tests/e2e/core_small.sh

# FULL-SIZE BLOCKS
# Outside CI. Each target reruns only what its inputs' content asks for, and
# takes the block's settings below (judge-start-core, recover-l2, ...).
core_TOOL_CONFIG = blocks/core/anahuac.cfg
core_SIGNOFF = signoff/core.toml
core_MODES = func blocks/core/sdc/func.sdc debug blocks/core/sdc/debug.sdc
core_NOISE = runs/core/noise
core_GDS_FLOW = build/flow/core

core_drop_TOOL_CONFIG = blocks/core/anahuac_drop.cfg
core_drop_SIGNOFF = signoff/core_drop.toml
core_drop_MODES = func blocks/core/sdc_drop/func.sdc debug blocks/core/sdc_drop/debug.sdc
core_drop_NOISE = runs/core_drop/noise
core_drop_GDS_FLOW = build/flow/core_drop

l2_TOOL_CONFIG = blocks/l2/anahuac.cfg
l2_SIGNOFF = signoff/l2.toml
l2_MODES = func blocks/l2/sdc/func.sdc
l2_NOISE = runs/l2/noise
l2_GDS_FLOW = build/flow/l2

block_settings = TOOL_CONFIG=$($(1)_TOOL_CONFIG) SIGNOFF=$($(1)_SIGNOFF) MODES="$($(1)_MODES)" \
	NOISE=$($(1)_NOISE) GDS_FLOW=$($(1)_GDS_FLOW)
block_bands = BANDS=$($(1)_NOISE)/bands.tsv FROZEN=$($(1)_NOISE)/bands.sha256

judge-start-%: start-%
	$(MAKE) judge CONFIG=$($*_SIGNOFF) DB=build/start/$*/start.odb OUT=build/run/$*/judge-start MODES="$($*_MODES)"

# With GATE set (scripts/memory_gate.sh, say), the tool runs its heavy stages
# through it from a copy of the block's configuration.
tool_config = $(if $(GATE),build/run/$(1)/gated.cfg,$($(1)_TOOL_CONFIG))
define gated_config
	mkdir -p build/run/$(1)
	$(if $(GATE),cp $($(1)_TOOL_CONFIG) build/run/$(1)/gated.cfg && \
		printf 'set stage_gate {%s}\n' "$(GATE)" >> build/run/$(1)/gated.cfg)
endef

recover-%: start-%
	rm -rf build/run/$*/recover
	$(call gated_config,$*)
	bin/anahuac-pwr recover -config $(call tool_config,$*) -out build/run/$*/recover
	$(MAKE) judge CONFIG=$($*_SIGNOFF) DB=build/run/$*/recover/result/result.odb OUT=build/run/$*/judge-result MODES="$($*_MODES)"
	$(MAKE) compare START=build/run/$*/judge-start RESULT=build/run/$*/judge-result $(call block_bands,$*) OUT=build/run/$*/bars

replay-%:
	rm -rf build/run/$*/replay
	$(call gated_config,$*)
	bin/anahuac-pwr replay -config $(call tool_config,$*) -changes build/run/$*/recover/changes.txt -out build/run/$*/replay
	tests/e2e/same_layout.sh build/run/$*/recover/result/result.odb build/run/$*/replay/result/result.odb build/run/$*/replay-compare

# A no-edit reroute of the nets in NETS (one net a line; several files are
# routed one pass each, in order), judged into build/run/BLOCK/NAME (default noise).
noise-%: start-%
	test -n "$(NETS)" || { echo "give NETS=FILE ..."; exit 2; }
	rm -rf build/run/$*/$(or $(NAME),noise)
	$(call gated_config,$*)
	bin/anahuac-pwr recover -config $(call tool_config,$*) -no_edits $(foreach file,$(NETS),-nets $(file)) \
		-out build/run/$*/$(or $(NAME),noise)
	$(MAKE) judge CONFIG=$($*_SIGNOFF) DB=build/run/$*/$(or $(NAME),noise)/result/result.odb \
		OUT=build/run/$*/judge-$(or $(NAME),noise) MODES="$($*_MODES)"
	if [ -f $($*_NOISE)/bands.tsv ]; then $(MAKE) compare START=build/run/$*/judge-start \
		RESULT=build/run/$*/judge-$(or $(NAME),noise) $(call block_bands,$*) OUT=build/run/$*/bars-$(or $(NAME),noise); fi

# Coupling spread of the no-edit runs of a start. RUNS gives each run as a
# Tcl list {NAME SLACK_TABLE NET_LIST ...}.
coupling:
	@test -n "$(CONFIG)" -a -n "$(FLOORS)" -a -n "$(RUNS)" -a -n "$(OUT)" || \
		{ echo "coupling: give CONFIG, FLOORS, RUNS and OUT" >&2; exit 2; }
	mkdir -p $(OUT)
	COUPLING_CONFIG=$(CONFIG) COUPLING_FLOORS=$(FLOORS) COUPLING_RUNS='$(RUNS)' COUPLING_OUT=$(OUT) \
		COUPLING_THREADS=$(THREADS) openroad -no_init -no_splash -exit scripts/noise/coupling.tcl

# The noise runs of a new start: its dry proposal's nets, a random sample, and
# a sample of that size in as many passes as a recovery, each judged, then
# spread.tcl's settings and bands, and DRC count bands from their streams.
noise-runs-%:
	$(call block_settings,$*) scripts/noise/start_noise.sh $*

# From a clean clone: the freeze check, the stock flow, the judged start, the
# recovery, replay, the judged result and its bars, the no-edit reroute of its
# nets, and DRC on both, each step timed (build/release/BLOCK).
release-%:
	$(call block_settings,$*) scripts/release.sh $*

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SHELL := /bin/bash
.DEFAULT_GOAL := test

.PHONY: test test-unit e2e-core-small release-core noise-core recover-core replay-core judge-start-core

-include blocks/core/flow.mk
-include blocks/core/bench.mk
-include blocks/core/bench_drop.mk
-include blocks/ci/flow.mk
-include blocks/ci/bench.mk
-include scripts/judge/judge.mk
-include scripts/gds/gds.mk

# CI ENTRY
test:
	scripts/test_all.sh

test-unit:
	tests/run.sh unit

# REDUCED CORE
# Outside CI: about an hour, with its own noise run ahead of its recovery.
e2e-core-small:
	tests/e2e/core_small.sh

# FULL-SIZE CORE
# Outside CI. Each target reruns only what its inputs' content asks for.
CORE_MODES = func blocks/core/sdc/func.sdc debug blocks/core/sdc/debug.sdc
CORE_RUN = build/run/core
CORE_BANDS = BANDS=runs/core/noise/bands.tsv FROZEN=runs/core/noise/bands.sha256

judge-start-core: start-core
	$(MAKE) judge CONFIG=signoff/core.toml DB=build/start/core/start.odb OUT=$(CORE_RUN)/judge-start MODES="$(CORE_MODES)"

recover-core: start-core
	rm -rf $(CORE_RUN)/recover
	bin/anahuac-pwr recover -config blocks/core/anahuac.cfg -out $(CORE_RUN)/recover
	$(MAKE) judge CONFIG=signoff/core.toml DB=$(CORE_RUN)/recover/result/result.odb OUT=$(CORE_RUN)/judge-result MODES="$(CORE_MODES)"
	$(MAKE) compare START=$(CORE_RUN)/judge-start RESULT=$(CORE_RUN)/judge-result $(CORE_BANDS) OUT=$(CORE_RUN)/bars

replay-core:
	rm -rf $(CORE_RUN)/replay
	bin/anahuac-pwr replay -config blocks/core/anahuac.cfg -changes $(CORE_RUN)/recover/changes.txt -out $(CORE_RUN)/replay
	tests/e2e/same_layout.sh $(CORE_RUN)/recover/result/result.odb $(CORE_RUN)/replay/result/result.odb $(CORE_RUN)/replay-compare

# A no-edit reroute of the nets in NETS (one net a line), judged.
noise-core: start-core
	test -n "$(NETS)" || { echo "give NETS=FILE"; exit 2; }
	rm -rf $(CORE_RUN)/noise
	bin/anahuac-pwr recover -config blocks/core/anahuac.cfg -no_edits -nets $(NETS) -out $(CORE_RUN)/noise
	$(MAKE) judge CONFIG=signoff/core.toml DB=$(CORE_RUN)/noise/result/result.odb OUT=$(CORE_RUN)/judge-noise MODES="$(CORE_MODES)"
	$(MAKE) compare START=$(CORE_RUN)/judge-start RESULT=$(CORE_RUN)/judge-noise $(CORE_BANDS) OUT=$(CORE_RUN)/bars-noise

# From a clean clone: the stock flow checked against runs/core/frozen.sha256, the
# judged start, the recovery, replay, the judged result and its bars, the no-edit
# reroute of its nets, and DRC on both, each step timed (build/release/core).
release-core:
	scripts/release_core.sh

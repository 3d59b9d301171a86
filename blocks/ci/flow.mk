# CI BLOCK
# The whole chain writes under CI_BUILD. signoff/ci.toml names the flow's
# files under build/ci.
CI_BUILD ?= build/ci
CI_CORES ?= 8
CI_MODES = func blocks/ci/sdc/func.sdc debug blocks/ci/sdc/debug.sdc

# The noise run's sample, drawn with a fixed seed. It is several times what a
# recovery round of this block reroutes (18 nets in runs/ci), and its time is
# mostly the router's full pass, which does not depend on it.
CI_NOISE_NETS ?= 120
CI_NOISE_SEED ?= 23

.PHONY: flow-ci start-ci ci-e2e ci-slow-path

flow-ci:
	blocks/ci/flow/run_flow.sh $(CI_BUILD)/flow $(CI_CORES)

# START PACKAGE
# Rewritten only when the flow's inputs or the script changed, so that its
# database keeps the checksum that change lists name.
start-ci: flow-ci
	@source=$$(cat $(CI_BUILD)/flow/inputs.sha256 blocks/ci/flow/write_start.tcl | sha256sum); \
	if [ -f $(CI_BUILD)/start/start.odb ] && [ "$$source" = "$$(cat $(CI_BUILD)/start/source.sha256 2>/dev/null)" ]; then \
		echo "ci: start package is up to date"; \
	else \
		rm -rf $(CI_BUILD)/start && \
		CI_RESULTS=$(CI_BUILD)/flow/results/asap7/ci/base CI_START=$(CI_BUILD)/start \
			openroad -exit -no_init -threads $(CI_CORES) blocks/ci/flow/write_start.tcl > $(CI_BUILD)/start.log 2>&1 && \
		echo "$$source" > $(CI_BUILD)/start/source.sha256 || { tail -n 20 $(CI_BUILD)/start.log; exit 1; }; \
	fi

# END TO END
# Stock flow, judged start, no-edit noise run on a random sample and its
# judgement, settings from it, recovery with one reroute round, judged
# result, and every bar.
ci-e2e:
	CI_BUILD=$(CI_BUILD) CI_CORES=$(CI_CORES) CI_MODES="$(CI_MODES)" \
	CI_NOISE_NETS=$(CI_NOISE_NETS) CI_NOISE_SEED=$(CI_NOISE_SEED) tests/e2e/ci_chain.sh

# The bar check on a bad input: the chain's result with one cell of the func
# worst path made slower by hand, judged and compared like the result.
ci-slow-path:
	CI_BUILD=$(CI_BUILD) CI_MODES="$(CI_MODES)" tests/e2e/slow_path.sh

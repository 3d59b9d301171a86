# CORE STOCK FLOW
# Each run goes into build/flow/NAME; run_flow.sh skips it when no input has changed.
.PHONY: flow-core flow-core-small start-core start-core-small

flow-core:
	blocks/core/flow/run_flow.sh core blocks/core/flow/config.mk 8

flow-core-small:
	blocks/core/flow/run_flow.sh core_small blocks/core/flow/config_small.mk 4

# START PACKAGE
# Rewritten only when the flow's inputs or the script changed, so that its
# database keeps the checksum that change lists name.
define core_start
	@source=$$(cat build/flow/$(1)/inputs.sha256 blocks/core/flow/write_start.tcl | sha256sum); \
	if [ -f build/start/$(1)/start.odb ] && [ "$$source" = "$$(cat build/start/$(1)/source.sha256 2>/dev/null)" ]; then \
		echo "$(1): start package is up to date"; \
	else \
		rm -rf build/start/$(1) && \
		CORE_RESULTS=build/flow/$(1)/results/asap7/$(1)/base CORE_START=build/start/$(1) \
			openroad -exit -no_init -threads $(2) blocks/core/flow/write_start.tcl && \
		echo "$$source" > build/start/$(1)/source.sha256; \
	fi
endef

start-core: flow-core
	$(call core_start,core,8)

start-core-small: flow-core-small
	$(call core_start,core_small,4)

# CORE AFTER THE NETLIST DROP
# The release-1 sources with the drop's files beside them; the start package
# is written as the core's is.
.PHONY: flow-core_drop start-core_drop

flow-core_drop:
	scripts/flow/run_flow.sh blocks/core core_drop blocks/core/flow_drop/config.mk 8 \
		blocks/core/rtl_drop blocks/core/flow_drop blocks/core/sdc_drop

start-core_drop: flow-core_drop
	$(call core_start,core_drop,8)

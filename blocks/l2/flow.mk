# L2 SLICE STOCK FLOW
# The slice runs the core's hooks, which the run copies beside its own files.
.PHONY: flow-l2 start-l2

l2_shared_hooks = $(addprefix blocks/core/flow/,set_rc.tcl pre_cts.tcl post_cts.tcl report_slack.tcl \
	pre_global_route.tcl post_global_route.tcl final_report.tcl)

flow-l2:
	scripts/flow/run_flow.sh blocks/l2 l2 blocks/l2/flow/config.mk 8 $(l2_shared_hooks)

start-l2: flow-l2
	$(call core_start,l2,8)

ci_flow := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ci_home := $(abspath $(ci_flow)/..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = ci_top
export DESIGN_NICKNAME = ci
export VERILOG_FILES = $(sort $(wildcard $(ci_home)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ci_home)/sdc/flow.sdc

# The hooks read the SDC again after the clock tree, when SDC_FILE is no longer set.
export CI_FLOW_SDC = $(SDC_FILE)

# LIBRARIES
# As for the core: LVT first, so flops, tie cells, tree buffers and hold
# buffers are LVT, and the repair may use RVT and SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
ci_macros = fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(ci_macros),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(ci_macros),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# As for the core: the stock adder map leaves carry chains too slow.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -nE 's/^set core_period ([0-9.]+).*/\1/p' $(ci_home)/sdc/periods.sdc)

# FLOORPLAN
# The RAM is 42 um tall, so the core is twice as tall as it is wide, and a
# halo of 2 um keeps the RAM and its halo inside that height. The flow ends
# at 65% utilization, the RAM included.
export CORE_UTILIZATION = 63
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 2
export MACRO_PLACEMENT_TCL = $(ci_flow)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export LAYER_PARASITICS_FILE = $(ci_flow)/set_rc.tcl

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20

# CLOCK TREE
# Port budgets follow the tree, so the post-tree repair runs in the hook once
# the SDC has been read again with the tree built.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ci_flow)/pre_cts.tcl
export POST_CTS_TCL = $(ci_flow)/post_cts.tcl

# REPAIR
# The core's margin of 100 ps is out of reach at this period, and the repair
# then spent its full iteration budget in every stage. With 60 ps it stops,
# and the routed block keeps 69 ps.
export SETUP_SLACK_MARGIN = 60
export HOLD_SLACK_MARGIN = 10
export RECOVER_POWER = 100
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# REPORTS
# dbg_sel selects the core clock ahead of the port budgets' reference pins,
# and report_checks -from never ends there.
export SKIP_REPORT_METRICS = 1
export POST_FLOORPLAN_TCL = $(ci_flow)/report_slack.tcl
export POST_RESIZE_TCL = $(ci_flow)/report_slack.tcl
export POST_DETAIL_PLACE_TCL = $(ci_flow)/report_slack.tcl
export PRE_GLOBAL_ROUTE_TCL = $(ci_flow)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ci_flow)/post_global_route.tcl
export POST_FINAL_REPORT_TCL = $(ci_flow)/final_report.tcl

core_flow := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
core_home := $(abspath $(core_flow)/..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = core_top
export DESIGN_NICKNAME = core
export VERILOG_FILES = $(sort $(wildcard $(core_home)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(core_home)/sdc/flow.sdc

# The hooks read the SDC again after the clock tree, when SDC_FILE is no longer set.
export CORE_FLOW_SDC = $(SDC_FILE)

# LIBRARIES
# LVT comes first, so flops, tie cells, tree buffers and hold buffers are LVT:
# RVT flops and tree buffers cost too much clock-to-output and insertion delay
# at the slow corner, and SLVT everywhere would leak ten times as much.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
core_macros = fakeram7_256x32 fakeram7_64x21
export ADDITIONAL_LEFS = $(foreach macro,$(core_macros),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(core_macros),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) leaves carry chains far too slow, so
# adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -nE 's/^set core_period ([0-9.]+).*/\1/p' $(core_home)/sdc/periods.sdc)

# FLOORPLAN
export CORE_UTILIZATION = 63
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export MACRO_PLACEMENT_TCL = $(core_flow)/macro_place.tcl

# The macro placer only checks the placed macros, but with its stock halo of
# 10 um a 42 um RAM no longer fits the reduced core's height.
export MACRO_PLACE_HALO = 4 4
export LAYER_PARASITICS_FILE = $(core_flow)/set_rc.tcl

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20

# CLOCK TREE
# Port budgets follow the tree, so the post-tree repair runs in the hook once
# the SDC has been read again with the tree built.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(core_flow)/pre_cts.tcl
export POST_CTS_TCL = $(core_flow)/post_cts.tcl

# REPAIR
# Power recovery and routing take back about half of what the repair leaves
# above the clock, so the repair aims 100 ps above it.
export SETUP_SLACK_MARGIN = 100
export HOLD_SLACK_MARGIN = 10
export RECOVER_POWER = 100

# Slew estimated at global routing read up to 17% low against the extracted
# wire (a 105-pin net of the reduced core, 342 ps at the fast corner against
# 320 ps), so design repair keeps 20% clear of the slew limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# REPORTS
# dbg_sel selects the core clock ahead of the port budgets' reference pins, and
# report_checks -from never ends there, so the stock metrics are skipped.
export SKIP_REPORT_METRICS = 1
export POST_FLOORPLAN_TCL = $(core_flow)/report_slack.tcl
export POST_RESIZE_TCL = $(core_flow)/report_slack.tcl
export POST_DETAIL_PLACE_TCL = $(core_flow)/report_slack.tcl
export PRE_GLOBAL_ROUTE_TCL = $(core_flow)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(core_flow)/post_global_route.tcl
export POST_FINAL_REPORT_TCL = $(core_flow)/final_report.tcl

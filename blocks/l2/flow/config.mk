l2_flow := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
l2_home := $(abspath $(l2_flow)/..)

# The core's hooks serve every block with RAMs, so the slice takes them as
# they are and has a macro placement of its own.
core_flow := $(abspath $(l2_home)/../core/flow)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = l2_top
export DESIGN_NICKNAME = l2
export VERILOG_FILES = $(sort $(wildcard $(l2_home)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(l2_home)/sdc/func.sdc

# The hooks read the SDC again after the clock tree, when SDC_FILE is no longer set.
export CORE_FLOW_SDC = $(SDC_FILE)

# LIBRARIES
# LVT comes first, so flops, tie cells, tree buffers and hold buffers are LVT,
# as in the core.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
l2_macros = fakeram7_256x32 fakeram7_64x21
export ADDITIONAL_LEFS = $(foreach macro,$(l2_macros),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(l2_macros),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -nE 's/^set req_period ([0-9.]+).*/\1/p' $(l2_home)/sdc/periods.sdc)

# FLOORPLAN
# The core is sized by its RAMs, not by a utilization. Two tiers of two
# back-to-back pairs of ways, with 12 um channels beside every pin edge, are
# 12 + 2 x (2 x 8.36 + 4 + 12) = 77.4 um wide and 2 x (42 + 4 + 11.2) = 114.4 um
# tall, and 20 um more between the tiers hold the control logic.
export DIE_AREA = 0 0 82 139
export CORE_AREA = 2 2 80 137
export MACRO_PLACEMENT_TCL = $(l2_flow)/macro_place.tcl

# Pins stay off the top and bottom edges, which the RAM tiers line.
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:*
export MACRO_PLACE_HALO = 4 4
export LAYER_PARASITICS_FILE = $(core_flow)/set_rc.tcl

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(core_flow)/pre_cts.tcl
export POST_CTS_TCL = $(core_flow)/post_cts.tcl

# REPAIR
export SETUP_SLACK_MARGIN = 100
export HOLD_SLACK_MARGIN = 10
export RECOVER_POWER = 100

# With 10% as in the core, the RAM read nets of the first start read up to
# 0.336 ns of slew at SS after extraction, 17% above what the repair aimed at,
# so design repair keeps 20% clear of the limits here.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# REPORTS
export SKIP_REPORT_METRICS = 1
export POST_FLOORPLAN_TCL = $(core_flow)/report_slack.tcl
export POST_RESIZE_TCL = $(core_flow)/report_slack.tcl
export POST_DETAIL_PLACE_TCL = $(core_flow)/report_slack.tcl
export PRE_GLOBAL_ROUTE_TCL = $(core_flow)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(core_flow)/post_global_route.tcl
export POST_FINAL_REPORT_TCL = $(core_flow)/final_report.tcl

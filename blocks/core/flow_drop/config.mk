core_drop_flow := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(core_drop_flow)/../flow/config.mk

# DESIGN
# The drop's files replace the release-1 files of the same name, and every
# other setting is the release-1 one.
core_drop_rtl = $(wildcard $(core_home)/rtl_drop/*.sv)

export DESIGN_NICKNAME = core_drop

# The drop's SDC files are the release-1 ones with a period of their own.
export SDC_FILE = $(core_home)/sdc_drop/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -nE 's/^set core_period ([0-9.]+).*/\1/p' $(core_home)/sdc_drop/periods.sdc)
export VERILOG_FILES = $(sort $(core_drop_rtl) \
                         $(filter-out $(addprefix $(core_home)/rtl/,$(notdir $(core_drop_rtl))), \
                           $(wildcard $(core_home)/rtl/*.sv)))

# The release-1 macro placement, with each RAM kept on the power grid's straps
export MACRO_PLACEMENT_TCL = $(core_drop_flow)/macro_place.tcl

core_drop_flow := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(core_drop_flow)/../flow/config.mk

# DESIGN
# The drop's files replace the release-1 files of the same name, and every
# other setting is the release-1 one.
core_drop_rtl = $(wildcard $(core_home)/rtl_drop/*.sv)

export DESIGN_NICKNAME = core_drop
export VERILOG_FILES = $(sort $(core_drop_rtl) \
                         $(filter-out $(addprefix $(core_home)/rtl/,$(notdir $(core_drop_rtl))), \
                           $(wildcard $(core_home)/rtl/*.sv)))

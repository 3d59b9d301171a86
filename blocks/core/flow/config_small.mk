include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# DESIGN
export DESIGN_NAME = core_small
export DESIGN_NICKNAME = core_small

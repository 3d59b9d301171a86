FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SHELL := /bin/bash
.DEFAULT_GOAL := test

.PHONY: test test-unit release-core noise-core recover-core replay-core judge-start-core

-include blocks/core/flow.mk
-include blocks/core/bench.mk
-include scripts/judge/judge.mk

# CI ENTRY
test:
	tests/run.sh

test-unit:
	tests/run.sh unit

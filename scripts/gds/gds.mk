# GDS AND DRC
GDS_FLOW ?= build/flow/core
GDS_CONFIG ?= signoff/core.toml

.PHONY: gds drc drc-compare

# ORFS's final report and GDS step, run on DB as a variant of the flow in GDS_FLOW
gds:
	@test -n "$(DB)" -a -n "$(OUT)" || { echo "gds: give DB and OUT" >&2; exit 2; }
	scripts/gds/stream.sh $(DB) $(OUT) $(GDS_FLOW)

drc: gds
	scripts/gds/drc.sh $(DB) $(OUT) $(GDS_CONFIG)

drc-compare:
	@test -n "$(START)" -a -n "$(RESULT)" || { echo "drc-compare: give START and RESULT (folders of make drc)" >&2; exit 2; }
	tclsh scripts/gds/compare.tcl -start $(START) -result $(RESULT) -out $(or $(OUT),$(RESULT))/drc_compare.tsv

# GDS AND DRC
GDS_FLOW ?= build/flow/core
GDS_CONFIG ?= signoff/core.toml

.PHONY: gds drc drc-bands drc-compare

# ORFS's final report and GDS step, run on DB as a variant of the flow in GDS_FLOW
gds:
	@test -n "$(DB)" -a -n "$(OUT)" || { echo "gds: give DB and OUT" >&2; exit 2; }
	scripts/gds/stream.sh $(DB) $(OUT) $(GDS_FLOW)

drc: gds
	scripts/gds/drc.sh $(DB) $(OUT) $(GDS_CONFIG)

# Count bands of the stock rules from the start's and its no-edit reroutes' folders of make drc
drc-bands:
	@test -n "$(START)" -a -n "$(REROUTES)" -a -n "$(OUT)" || \
		{ echo "drc-bands: give START, REROUTES (three or more folders of make drc) and OUT" >&2; exit 2; }
	tclsh scripts/gds/bands.tcl -start $(START) $(foreach folder,$(REROUTES),-reroute $(folder)) -out $(OUT)/drc_bands.tsv

drc-compare:
	@test -n "$(START)" -a -n "$(RESULT)" -a -n "$(BANDS)" -a -n "$(FROZEN)" || \
		{ echo "drc-compare: give START and RESULT (folders of make drc), BANDS and FROZEN (from make drc-bands)" >&2; exit 2; }
	tclsh scripts/gds/compare.tcl -start $(START) -result $(RESULT) -bands $(BANDS) -frozen $(FROZEN) \
		-out $(or $(OUT),$(RESULT))/drc_compare.tsv

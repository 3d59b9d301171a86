# JUDGING
JUDGE_JOBS ?= 2
JUDGE_TIMEOUT_MIN ?= 60
JUDGE_ALLOW_WARNINGS ?=
JUDGE_SLOW_CORNER ?= SS
JUDGE_TYPICAL_CORNER ?= TT
JUDGE_FAST_CORNER ?= FF
JUDGE_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Every Vt flavour and every fakeram7 macro of one corner (SS, TT or FF)
judge_liberty = $(foreach vt,RVT LVT SLVT,$(addprefix $(JUDGE_NLDM)/asap7sc7p5t_,\
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(sort $(wildcard $(JUDGE_NLDM)/fakeram7_*.lib))

.PHONY: judge compare spread

# Sign-off's verdict is kept as the exit status once the figures are written, so a failing
# database is never judged in silence. Status 2 and above means sign-off could not run at all.
judge:
	@test -n "$(CONFIG)" -a -n "$(DB)" -a -n "$(OUT)" -a -n "$(MODES)" || \
		{ echo "judge: give CONFIG, DB, OUT and MODES" >&2; exit 2; }
	mkdir -p $(OUT)
	rm -f $(OUT)/figures.tsv $(OUT)/histogram.tsv
	status=0; \
	signoff run $(CONFIG) --only timing,placement,routing -j $(JUDGE_JOBS) -D odb=$(DB) --out $(OUT)/signoff || status=$$?; \
	if [ $$status -gt 1 ]; then echo "judge: signoff run stopped with status $$status" >&2; exit $$status; fi; \
	for mode in $$(printf '%s\n' 'foreach {name files} {$(MODES)} { puts $$name }' | tclsh); do \
		test -d $(OUT)/signoff/timing/$$mode || { echo "judge: signoff timed no mode $$mode" >&2; exit 1; }; \
	done; \
	top=$$(printf '%s\n' 'package require json' \
		'puts [dict get [json::json2dict [read [open $(OUT)/signoff/report.json]]] top]' | tclsh) || exit 1; \
	JUDGE_NETLIST=$(OUT)/signoff/layout/final.v \
	JUDGE_TOP=$$top \
	JUDGE_MODES="$(MODES)" \
	JUDGE_LIBERTY="slow {$(call judge_liberty,SS)} typical {$(call judge_liberty,TT)} fast {$(call judge_liberty,FF)}" \
	JUDGE_SPEF="slow $(OUT)/signoff/parasitics/$(JUDGE_SLOW_CORNER).spef typical $(OUT)/signoff/parasitics/$(JUDGE_TYPICAL_CORNER).spef fast $(OUT)/signoff/parasitics/$(JUDGE_FAST_CORNER).spef" \
	JUDGE_MENDED_LIBERTY=$(OUT)/signoff/liberty \
	JUDGE_ALLOW_WARNINGS="$(JUDGE_ALLOW_WARNINGS)" \
	JUDGE_JOBS=$(JUDGE_JOBS) \
	JUDGE_TIMEOUT_MIN=$(JUDGE_TIMEOUT_MIN) \
	JUDGE_OUT=$(OUT) \
	JUDGE_SCENE= \
	sta -no_init -no_splash -exit scripts/judge/judge.tcl || exit 1; \
	test -s $(OUT)/figures.tsv || { echo "judge: no figures table was written" >&2; exit 1; }; \
	test -s $(OUT)/histogram.tsv || { echo "judge: no slack histogram was written" >&2; exit 1; }; \
	if [ $$status -ne 0 ]; then echo "judge: figures written, but signoff run failed (see $(OUT)/signoff/report.json)" >&2; fi; \
	exit $$status

compare:
	@test -n "$(START)" -a -n "$(RESULT)" -a -n "$(OUT)" || \
		{ echo "compare: give START, RESULT and OUT, and NOISE (one or more tables) for noise bands" >&2; exit 2; }
	mkdir -p $(OUT)
	tclsh scripts/judge/compare.tcl -start $(START) -result $(RESULT) $(foreach table,$(NOISE),-noise $(table)) -out $(OUT)/bars.tsv

# Noise settings from the judged start and noise runs, with the tool's slack tables of each
spread:
	@test -n "$(START_JUDGE)" -a -n "$(START_SLACK)" -a -n "$(NOISE_JUDGE)" -a -n "$(NOISE_SLACK)" -a -n "$(OUT)" || \
		{ echo "spread: give START_JUDGE, START_SLACK, NOISE_JUDGE, NOISE_SLACK and OUT" >&2; exit 2; }
	mkdir -p $(OUT)
	tclsh scripts/noise/spread.tcl -start_judge $(START_JUDGE) -start_slack $(START_SLACK) \
		$(foreach folder,$(NOISE_JUDGE),-noise_judge $(folder)) $(foreach table,$(NOISE_SLACK),-noise_slack $(table)) \
		-out $(OUT)/spread.tsv

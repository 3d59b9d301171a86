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

.PHONY: judge judge-figures compare spread

# The sta step over one sign-off folder ($(1)): figures, slack histogram and violating pins into OUT
define judge_figures
	for mode in $$(printf '%s\n' 'foreach {name files} {$(MODES)} { puts $$name }' | tclsh); do \
		test -d $(1)/timing/$$mode || { echo "judge: signoff timed no mode $$mode in $(1)" >&2; exit 1; }; \
	done; \
	top=$$(printf '%s\n' 'package require json' \
		'puts [dict get [json::json2dict [read [open $(1)/report.json]]] top]' | tclsh) || exit 1; \
	JUDGE_NETLIST=$(1)/layout/final.v \
	JUDGE_TOP=$$top \
	JUDGE_MODES="$(MODES)" \
	JUDGE_LIBERTY="slow {$(call judge_liberty,SS)} typical {$(call judge_liberty,TT)} fast {$(call judge_liberty,FF)}" \
	JUDGE_SPEF="slow $(1)/parasitics/$(JUDGE_SLOW_CORNER).spef typical $(1)/parasitics/$(JUDGE_TYPICAL_CORNER).spef fast $(1)/parasitics/$(JUDGE_FAST_CORNER).spef" \
	JUDGE_MENDED_LIBERTY=$(1)/liberty \
	JUDGE_ALLOW_WARNINGS="$(JUDGE_ALLOW_WARNINGS)" \
	JUDGE_JOBS=$(JUDGE_JOBS) \
	JUDGE_TIMEOUT_MIN=$(JUDGE_TIMEOUT_MIN) \
	JUDGE_OUT=$(OUT) \
	JUDGE_SCENE= \
	sta -no_init -no_splash -exit scripts/judge/judge.tcl || exit 1; \
	for table in figures.tsv histogram.tsv electrical.tsv; do \
		test -s $(OUT)/$$table || { echo "judge: no $$table was written" >&2; exit 1; }; \
	done
endef

# Sign-off's verdict is kept as the exit status once the figures are written, so a failing
# database is never judged in silence. Status 2 and above means sign-off could not run at all.
judge:
	@test -n "$(CONFIG)" -a -n "$(DB)" -a -n "$(OUT)" -a -n "$(MODES)" || \
		{ echo "judge: give CONFIG, DB, OUT and MODES" >&2; exit 2; }
	mkdir -p $(OUT)
	rm -f $(OUT)/figures.tsv $(OUT)/histogram.tsv $(OUT)/electrical.tsv
	status=0; \
	signoff run $(CONFIG) --only timing,placement,routing -j $(JUDGE_JOBS) -D odb=$(DB) --out $(OUT)/signoff || status=$$?; \
	if [ $$status -gt 1 ]; then echo "judge: signoff run stopped with status $$status" >&2; exit $$status; fi; \
	$(call judge_figures,$(OUT)/signoff); \
	if [ $$status -ne 0 ]; then echo "judge: figures written, but signoff run failed (see $(OUT)/signoff/report.json)" >&2; fi; \
	exit $$status

# The sta step alone, on a database that has been through `signoff run` already. Sign-off's
# verdict is not read again; it stays in SIGNOFF/report.json.
judge-figures:
	@test -n "$(SIGNOFF)" -a -n "$(OUT)" -a -n "$(MODES)" || \
		{ echo "judge-figures: give SIGNOFF, OUT and MODES" >&2; exit 2; }
	@for file in layout/final.v report.json parasitics/$(JUDGE_SLOW_CORNER).spef \
		parasitics/$(JUDGE_TYPICAL_CORNER).spef parasitics/$(JUDGE_FAST_CORNER).spef; do \
		test -s $(SIGNOFF)/$$file || { echo "judge-figures: $(SIGNOFF) holds no $$file" >&2; exit 2; }; \
	done
	mkdir -p $(OUT)
	rm -f $(OUT)/figures.tsv $(OUT)/histogram.tsv $(OUT)/electrical.tsv
	$(call judge_figures,$(SIGNOFF))

# Bars of a result against the start, with the frozen noise bands. A no-edit reroute of the
# result's nets is checked by giving it as RESULT.
compare:
	@test -n "$(START)" -a -n "$(RESULT)" -a -n "$(BANDS)" -a -n "$(FROZEN)" -a -n "$(OUT)" || \
		{ echo "compare: give START and RESULT (judge folders), BANDS, FROZEN and OUT" >&2; exit 2; }
	mkdir -p $(OUT)
	tclsh scripts/judge/compare.tcl -start $(START)/figures.tsv -result $(RESULT)/figures.tsv \
		-start_pins $(START)/electrical.tsv -result_pins $(RESULT)/electrical.tsv \
		-bands $(BANDS) -frozen $(FROZEN) -out $(OUT)/bars.tsv

# Noise settings and bands from the judged start and noise runs, with the tool's slack tables of
# each; or the bands alone from figures tables (START_FIGURES, NOISE_FIGURES).
spread:
	@test -n "$(OUT)" -a \( -n "$(START_FIGURES)" -a -n "$(NOISE_FIGURES)" -o \
		-n "$(START_JUDGE)" -a -n "$(START_SLACK)" -a -n "$(NOISE_JUDGE)" -a -n "$(NOISE_SLACK)" \) || \
		{ echo "spread: give START_JUDGE, START_SLACK, NOISE_JUDGE, NOISE_SLACK and OUT, or START_FIGURES, NOISE_FIGURES and OUT" >&2; exit 2; }
	mkdir -p $(OUT)
	$(if $(START_FIGURES),tclsh scripts/noise/spread.tcl -start_figures $(START_FIGURES) \
		$(foreach table,$(NOISE_FIGURES),-noise_figures $(table)) -bands $(OUT)/bands.tsv,\
	tclsh scripts/noise/spread.tcl -start_judge $(START_JUDGE) -start_slack $(START_SLACK) \
		$(foreach folder,$(NOISE_JUDGE),-noise_judge $(folder)) $(foreach table,$(NOISE_SLACK),-noise_slack $(table)) \
		-out $(OUT)/spread.tsv -bands $(OUT)/bands.tsv)

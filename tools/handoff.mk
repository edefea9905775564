# Hand-off of the base, ECO and metal-only revisions and the compact and wide-memory derivatives at both speed
# grades, included by the top Makefile after tools/flow.mk, tools/eco.mk, tools/meco.mk, compact/compact.mk and
# wide/wide.mk
#
# The hand-off target first brings the flow, the ECO and metal-only stages and the derivative's layout up to
# date, and the derivatives' layouts. Past that, no rule here names their files as prerequisites, so that the views never set off a rebuild
# of their own.

HANDOFF := $(BUILD)/handoff
HANDOFF_REVISIONS := fbs fbs_eco fbs_meco fbs_compact fbs_wide
HANDOFF_BASE_OUTLINE := fbs fbs_eco fbs_meco
HANDOFF_JOBS ?= 4
HANDOFF_THREADS ?= 4
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef

# Grades and their core periods (ps)
# Every session sets the period itself, so that a CORE_PERIOD_PS left in the caller's environment cannot reach
# it. The views do not depend on the period and are written at the layout's own.
HANDOFF_GRADES := 1g 800m
handoff_period_1g := 1000
handoff_period_800m := 1250
handoff_frequency_1g := 1 GHz
handoff_frequency_800m := 800 MHz
HANDOFF_VIEW_PERIOD := 1000

# Revision inputs: routed database, DEF, GDS, and the loop script's stage, file name and build folders
handoff_inputs_fbs = $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds
handoff_stage_fbs = final
handoff_loop_name_fbs = 6_final
handoff_loop_fbs = FLOW_BUILD=$(HANDOFF)/fbs/$(1)/timing/loop
handoff_inputs_fbs_eco = $(ECO_FLOW)/7_eco.odb $(ECO_FLOW)/7_eco.def $(ECO_FLOW)/7_eco.gds
handoff_stage_fbs_eco = eco
handoff_loop_name_fbs_eco = 7_eco
handoff_loop_fbs_eco = FLOW_BUILD=$(HANDOFF)/fbs_eco/$(1)/timing/loop ECO_BUILD=$(HANDOFF)/fbs_eco/$(1)/timing/loop

handoff_inputs_fbs_meco = $(MECO_FLOW)/8_meco.odb $(MECO_FLOW)/8_meco.def $(MECO_FLOW)/8_meco.gds
handoff_stage_fbs_meco = meco
handoff_loop_name_fbs_meco = 8_meco
handoff_loop_fbs_meco = FLOW_BUILD=$(HANDOFF)/fbs_meco/$(1)/timing/loop MECO_BUILD=$(HANDOFF)/fbs_meco/$(1)/timing/loop

# The derivative's sessions name its scripts folder, so that any script there that differs from the base's is
# the one read.
handoff_inputs_fbs_compact = $(COMPACT_FLOW)/6_final.odb $(COMPACT_FLOW)/6_final.def $(COMPACT_FLOW)/6_final.gds
handoff_stage_fbs_compact = final
handoff_loop_name_fbs_compact = 6_final
handoff_variant_fbs_compact = FLOW_VARIANT=compact
handoff_loop_fbs_compact = FLOW_BUILD=$(HANDOFF)/fbs_compact/$(1)/timing/loop $(handoff_variant_fbs_compact)

handoff_inputs_fbs_wide = $(WIDE_FLOW)/6_final.odb $(WIDE_FLOW)/6_final.def $(WIDE_FLOW)/6_final.gds
handoff_stage_fbs_wide = final
handoff_loop_name_fbs_wide = 6_final
handoff_variant_fbs_wide = FLOW_VARIANT="wide compact" SRAM_MASTERS="$(WIDE_SRAM_MASTERS)" MACRO_COUNT=8
handoff_loop_fbs_wide = FLOW_BUILD=$(HANDOFF)/fbs_wide/$(1)/timing/loop $(handoff_variant_fbs_wide)

handoff_database = $(word 1,$(handoff_inputs_$(1)))
handoff_def = $(word 2,$(handoff_inputs_$(1)))
handoff_gds = $(word 3,$(handoff_inputs_$(1)))

HANDOFF_CORNERS := SS TT FF
HANDOFF_TIMING := func_SS func_FF shift_SS shift_FF
handoff_grade_files = $(addprefix $(1)/,fbs_func.sdc fbs_shift.sdc $(foreach run,$(HANDOFF_TIMING),timing/worst_$(run).txt) \
    timing/loop/loop_slack.rpt)
handoff_files = $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix $(HANDOFF)/$(revision)/,inputs.txt fbs_views.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),fbs_$(corner).lib) fbs.lef fbs.gds $(foreach grade,$(HANDOFF_GRADES),$(call handoff_grade_files,$(grade)))))
.SECONDARY: $(handoff_files) $(HANDOFF)/lef_compare.txt $(HANDOFF)/fbs_compact/lef_check.txt $(HANDOFF)/fbs_wide/lef_check.txt

.PHONY: handoff handoff-compare-bad handoff-grade-bad handoff-compact-bad

# Every file is made anew on each call, the revisions side by side, from the routed databases, which the
# flow, the ECO and metal-only stages and the derivative's flow bring up to date first.
handoff: final eco meco meco-equivalence compact-final wide-final
	rm -rf $(addprefix $(HANDOFF)/,$(HANDOFF_REVISIONS) lef_compare.txt)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HANDOFF_JOBS) $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF)/$(revision)/summary.txt)
	cat $(HANDOFF)/lef_compare.txt $(HANDOFF)/fbs_compact/lef_check.txt $(HANDOFF)/fbs_wide/lef_check.txt

# Inputs, and the constraints without the input drivers, which a timing model would otherwise count into every arc
$(HANDOFF)/%/inputs.txt:
	rm -rf $(@D) && mkdir -p $(@D)/logs $(foreach grade,$(HANDOFF_GRADES),$(@D)/$(grade)/timing/loop)
	sha256sum $(handoff_inputs_$*) constraints/fbs.sdc > $@.tmp
	mv $@.tmp $@

$(HANDOFF)/%/fbs_views.sdc: $(HANDOFF)/%/inputs.txt constraints/fbs.sdc
	grep -v '^set_driving_cell' constraints/fbs.sdc > $@
	! grep -q set_driving_cell $@

# Views, each corner in a session of its own
# The slow corner's session also writes the abstract and the netlist. Each grade's SDCs come from sessions of
# their own.
handoff_views = FLOW_BUILD=$(HANDOFF)/$(1) $(handoff_variant_$(1)) FLOW_THREADS=$(HANDOFF_THREADS) VIEW_DB=$(call handoff_database,$(1)) \
	VIEW_DIR=$(HANDOFF)/$(1) VIEW_CORNER=$(2) $(3) laypnr -exit flow/views.tcl > $(HANDOFF)/$(1)/logs/$(4).log 2>&1 \
	|| { tail -20 $(HANDOFF)/$(1)/logs/$(4).log; exit 1; }
HANDOFF_VIEW_SCRIPTS := flow/views.tcl flow/read.tcl flow/checks.tcl
handoff_view_mode := SIGNOFF_MODE=func CORE_PERIOD_PS=$(HANDOFF_VIEW_PERIOD)

$(HANDOFF)/%/fbs_SS.lib: $(HANDOFF)/%/fbs_views.sdc $(HANDOFF_VIEW_SCRIPTS)
	$(call handoff_views,$*,SS,$(handoff_view_mode) VIEW_SDC=,views_SS)
$(HANDOFF)/%/fbs_TT.lib: $(HANDOFF)/%/fbs_views.sdc $(HANDOFF_VIEW_SCRIPTS)
	$(call handoff_views,$*,TT,$(handoff_view_mode),views_TT)
$(HANDOFF)/%/fbs_FF.lib: $(HANDOFF)/%/fbs_views.sdc $(HANDOFF_VIEW_SCRIPTS)
	$(call handoff_views,$*,FF,$(handoff_view_mode),views_FF)

$(HANDOFF)/%/fbs.lef: $(HANDOFF)/%/fbs_SS.lib flow/notch_lef.py
	$(PYTHON) flow/notch_lef.py $(HANDOFF)/$*/fbs_abstract.lef $(call handoff_def,$*) > $@.tmp
	mv $@.tmp $@

$(HANDOFF)/%/fbs.gds: $(HANDOFF)/%/inputs.txt
	cp $(call handoff_gds,$*) $@

# Timing reports, each grade, mode and corner in a session of its own with that corner's parasitics
handoff_reports = FLOW_BUILD=$(HANDOFF)/$(1) $(handoff_variant_$(1)) FLOW_THREADS=$(HANDOFF_THREADS) SIGNOFF_MODE=$(2) REPORT_CORNER=$(3) \
	CORE_PERIOD_PS=$(handoff_period_$(4)) REPORT_DB=$(call handoff_database,$(1)) REPORT_SPEF=$(HANDOFF)/$(1)/fbs_$(3).spef \
	REPORT_DIR=$(HANDOFF)/$(1)/$(4)/timing laypnr -exit scripts/handoff_reports.tcl > $(HANDOFF)/$(1)/logs/timing_$(4)_$(2)_$(3).log 2>&1 \
	|| { tail -20 $(HANDOFF)/$(1)/logs/timing_$(4)_$(2)_$(3).log; exit 1; }
HANDOFF_REPORT_SCRIPTS := scripts/handoff_reports.tcl constraints/fbs.sdc flow/read.tcl flow/checks.tcl

# Constraints and reports of one grade, in the grade's folder of each revision
# The loop script reads the stage's database and parasitics from its build folder and writes its reports there,
# so it gets a folder of its own with links to the revision's database and the SS parasitics. Its period line
# goes to its log, which is kept beside the reports.
define handoff_grade_rules
$(HANDOFF)/%/$(1)/fbs_func.sdc: $(HANDOFF)/%/fbs_views.sdc $(HANDOFF_VIEW_SCRIPTS)
	$$(call handoff_views,$$*,SS,SIGNOFF_MODE=func CORE_PERIOD_PS=$(handoff_period_$(1)) VIEW_SDC=$(1)/fbs_func.sdc VIEW_SDC_ONLY=1,sdc_$(1)_func)
$(HANDOFF)/%/$(1)/fbs_shift.sdc: $(HANDOFF)/%/fbs_views.sdc $(HANDOFF_VIEW_SCRIPTS)
	$$(call handoff_views,$$*,SS,SIGNOFF_MODE=shift CORE_PERIOD_PS=$(handoff_period_$(1)) VIEW_SDC=$(1)/fbs_shift.sdc VIEW_SDC_ONLY=1,sdc_$(1)_shift)

$(HANDOFF)/%/$(1)/timing/worst_func_SS.txt: $(HANDOFF)/%/fbs_SS.lib $(HANDOFF_REPORT_SCRIPTS)
	$$(call handoff_reports,$$*,func,SS,$(1))
$(HANDOFF)/%/$(1)/timing/worst_shift_SS.txt: $(HANDOFF)/%/fbs_SS.lib $(HANDOFF_REPORT_SCRIPTS)
	$$(call handoff_reports,$$*,shift,SS,$(1))
$(HANDOFF)/%/$(1)/timing/worst_func_FF.txt: $(HANDOFF)/%/fbs_FF.lib $(HANDOFF_REPORT_SCRIPTS)
	$$(call handoff_reports,$$*,func,FF,$(1))
$(HANDOFF)/%/$(1)/timing/worst_shift_FF.txt: $(HANDOFF)/%/fbs_FF.lib $(HANDOFF_REPORT_SCRIPTS)
	$$(call handoff_reports,$$*,shift,FF,$(1))

$(HANDOFF)/%/$(1)/timing/loop/loop_slack.rpt: $(HANDOFF)/%/fbs_SS.lib scripts/loop_slack.tcl
	ln -sfn $$(abspath $$(call handoff_database,$$*)) $$(@D)/$$(handoff_loop_name_$$*).odb
	ln -sfn $$(abspath $(HANDOFF)/$$*/fbs_SS.spef) $$(@D)/$$(handoff_loop_name_$$*).spef
	LOOP_STAGE=$$(handoff_stage_$$*) $$(call handoff_loop_$$*,$(1)) SIGNOFF_MODE=func CORE_PERIOD_PS=$(handoff_period_$(1)) \
	    FLOW_THREADS=$(HANDOFF_THREADS) laypnr -exit scripts/loop_slack.tcl > $$(@D)/loop.log 2>&1 || { tail -20 $$(@D)/loop.log; exit 1; }
	test -s $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_grade_rules,$(grade))))

# The ECO and metal-only abstracts must have the base's outline, pins and notch.
$(HANDOFF)/lef_compare.txt: $(foreach revision,$(HANDOFF_BASE_OUTLINE),$(HANDOFF)/$(revision)/fbs.lef) scripts/compare_lef.py
	rm -f $@.tmp
	for revision in $(filter-out fbs,$(HANDOFF_BASE_OUTLINE)); do \
	    echo "fbs against $$revision:" >> $@.tmp; \
	    $(PYTHON) scripts/compare_lef.py $(HANDOFF)/fbs/fbs.lef $(HANDOFF)/$$revision/fbs.lef $(TECH_LEF) >> $@.tmp \
	        || { cat $@.tmp; exit 1; }; \
	done
	mv $@.tmp $@

# The derivative's abstract has an outline of its own. It must have the die of its settings, the notch on
# every routing layer at 0.4 of that width and 0.45 of that height, and the base's pins by name, direction,
# use and edge, each on a layer that the base uses on that edge. HANDOFF_PIN_REFERENCE names another abstract
# of the base than the hand-off's.
HANDOFF_PIN_REFERENCE ?= $(HANDOFF)/fbs/fbs.lef
compact_setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" { print $$3 }' flow/compact/settings.tcl)
handoff_compact_check = $(PYTHON) scripts/compare_lef.py --outline "$(call compact_setting,die_width)" "$(call compact_setting,die_height)" \
	$(HANDOFF_PIN_REFERENCE) $(1) $(TECH_LEF)

$(HANDOFF)/fbs_compact/lef_check.txt: $(HANDOFF_PIN_REFERENCE) $(HANDOFF)/fbs_compact/fbs.lef scripts/compare_lef.py flow/compact/settings.tcl
	echo "fbs against fbs_compact, die of flow/compact/settings.tcl:" > $@.tmp
	$(call handoff_compact_check,$(HANDOFF)/fbs_compact/fbs.lef) >> $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# The wide-memory derivative takes fbs_compact's place in a parent, so its abstract must equal fbs_compact's:
# outline, notch and every pin's name, layer and shape.
$(HANDOFF)/fbs_wide/lef_check.txt: $(HANDOFF)/fbs_compact/fbs.lef $(HANDOFF)/fbs_wide/fbs.lef scripts/compare_lef.py
	echo "fbs_compact against fbs_wide:" > $@.tmp
	$(PYTHON) scripts/compare_lef.py $(HANDOFF)/fbs_compact/fbs.lef $(HANDOFF)/fbs_wide/fbs.lef $(TECH_LEF) >> $@.tmp \
	    || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# Check of one grade's folder
# Arguments: the folder, its core period and the loop's stage. A file that is missing fails as one that shows
# another period. The loop prints its period to its log only, and its report ends in a heading and 12 groups.
handoff_grade_check = { \
    fault() { echo "handoff: $(1): $$*"; exit 1; }; \
    grep -qs 'create_clock -name core_clk -period $(2).0000 ' $(1)/fbs_func.sdc || fault "fbs_func.sdc has no core_clk at $(2) ps"; \
    grep -qs 'set_case_analysis 0 \[get_ports {scan_en}\]' $(1)/fbs_func.sdc || fault "fbs_func.sdc does not hold scan_en at 0"; \
    grep -qs 'create_clock -name core_clk -period 10000.0000 ' $(1)/fbs_shift.sdc || fault "fbs_shift.sdc has no core_clk at 10000 ps"; \
    grep -qs 'set_case_analysis 1 \[get_ports {scan_en}\]' $(1)/fbs_shift.sdc || fault "fbs_shift.sdc does not hold scan_en at 1"; \
    ! grep -qs set_driving_cell $(1)/fbs_func.sdc $(1)/fbs_shift.sdc || fault "an SDC sets a driving cell"; \
    for mode in func shift; do for corner in SS FF; do \
        run=$${mode}_$$corner; period=$$([ $$mode = func ] && echo $(2) || echo 10000); \
        awk -v mode=$$mode -v corner=$$corner -v period=$$period '$$1 == mode && $$2 == corner && $$3 == period { good++ } \
            END { exit !(NR == 1 && good == 1) }' $(1)/timing/worst_$$run.txt 2> /dev/null \
            || fault "timing/worst_$$run.txt is not one line of $$mode $$corner at $$period ps"; \
        head -1 $(1)/timing/hold_$$run.rpt 2> /dev/null | grep -q ", corner $$corner, core_clk period $$period ps," \
            || fault "timing/hold_$$run.rpt is not timed at $$period ps"; \
        [ $$corner != SS ] || head -1 $(1)/timing/setup_$$run.rpt 2> /dev/null | grep -q ", corner SS, core_clk period $$period ps," \
            || fault "timing/setup_$$run.rpt is not timed at $$period ps"; \
        awk -v mode=$$mode -v corner=$$corner -v period=$$period 'NR > 1 && $$1 == mode && $$2 == corner && $$3 == period { good++ } \
            END { exit !(NR == 8 && good == 7) }' $(1)/timing/ports_$$run.rpt 2> /dev/null \
            || fault "timing/ports_$$run.rpt is not 7 interfaces of $$mode $$corner at $$period ps"; \
    done; done; \
    grep -qsx 'loop: core_clk period $(2) ps, stage $(3)' $(1)/timing/loop/loop.log \
        || fault "timing/loop/loop.log has no core_clk period $(2) ps at stage $(3)"; \
    [ "$$(sed -n '/^Worst of each group/,$$p' $(1)/timing/loop/loop_slack.rpt 2> /dev/null | wc -l)" -eq 13 ] \
        || fault "timing/loop/loop_slack.rpt has not 12 groups after its heading"; \
    }

# The metal-only change: its changed masks, the spare that each edit took with its distance, the nets routed
# again, and the equivalence of its routed netlist with the patched RTL, with the register names it paired
$(HANDOFF)/fbs_meco/change/masks.txt: $(HANDOFF)/fbs_meco/inputs.txt
	mkdir -p $(@D)
	grep '^def-wires: \(layers\|[0-9]* nets\|[0-9]* cells\|PASS\)' $(MECO_FLOW)/8_meco_compare.txt > $@.tmp
	grep -q '^def-wires: PASS' $@.tmp
	cp $(MECO_FLOW)/8_meco_mapping.txt $(@D)/spare_mapping.txt
	cp $(MECO_FLOW)/8_meco_nets.txt $(@D)/nets_routed.txt
	cp $(MECO_FLOW)/8_meco_registers.txt $(@D)/registers.txt
	grep -h 'Verdict' $(MECO_DIR)/eqcheck/layout/eqcheck.log > $(@D)/equivalence.txt
	grep -q 'Verdict: EQUIVALENT' $(@D)/equivalence.txt
	mv $@.tmp $@
$(HANDOFF)/fbs_meco/summary.txt: $(HANDOFF)/fbs_meco/change/masks.txt

# Abstract checks by revision
$(foreach revision,$(HANDOFF_BASE_OUTLINE),$(HANDOFF)/$(revision)/summary.txt): $(HANDOFF)/lef_compare.txt
$(HANDOFF)/fbs_compact/summary.txt: $(HANDOFF)/fbs_compact/lef_check.txt
$(HANDOFF)/fbs_wide/summary.txt: $(HANDOFF)/fbs_wide/lef_check.txt
handoff_abstracts = $(HANDOFF)/lef_compare.txt
handoff_abstracts_fbs_compact = $(HANDOFF)/fbs_compact/lef_check.txt
handoff_abstracts_title = Abstracts of the three revisions
handoff_abstracts_title_fbs_compact = Abstract of the compact derivative
handoff_abstracts_fbs_wide = $(HANDOFF)/fbs_wide/lef_check.txt
handoff_abstracts_title_fbs_wide = Abstract of the wide-memory derivative against the compact derivative's

# Summary
# Hold is given at FF and SS beside each other, from the two sessions' port tables, which list the interfaces
# in the same order.
handoff_port_table = paste $(1)/timing/ports_$(2)_SS.rpt $(1)/timing/ports_$(2)_FF.rpt | tail -n +2 \
	| awk 'NF != 20 || $$2 != "SS" || $$12 != "FF" || $$1 != $$11 || $$3 != $$13 || $$4 != $$14 \
	           { print "handoff: unmatched port lines: " $$0 > "/dev/stderr"; exit 1 } \
	       { printf "%-6s %6s %-5s %4s %4s %9s %10s %10s %9s %11s %11s\n", $$1, $$3, $$4, $$5, $$6, $$7, $$18, $$8, $$9, $$20, $$10; lines++ } \
	       END { if (lines != 7) exit 1 }'

handoff_grade_summary = \
	echo "Grade $(2), $(handoff_frequency_$(2)), from $(2)/fbs_func.sdc and $(2)/fbs_shift.sdc:"; \
	grep -h 'create_clock -name core_clk' $(1)/$(2)/fbs_func.sdc $(1)/$(2)/fbs_shift.sdc | sed 's/^/  /'; \
	echo; \
	echo "Worst slack (ps) and failing endpoints, grade $(2)"; \
	printf "%-6s %-6s %6s %8s %8s %8s %8s  %s\n" mode corner period setup failing hold failing "worst setup endpoint | worst hold endpoint"; \
	cat $(foreach run,$(HANDOFF_TIMING),$(1)/$(2)/timing/worst_$(run).txt); \
	echo; \
	echo "Table loop, setup at SS in the functional mode (ps), worst of each group, grade $(2)"; \
	grep -h '^loop: core_clk period' $(1)/$(2)/timing/loop/loop.log; \
	sed -n '/^Worst of each group/,$$p' $(1)/$(2)/timing/loop/loop_slack.rpt | tail -n +2; \
	echo; \
	echo "Port slack by interface (ps): setup at SS, hold at FF and SS, grade $(2)"; \
	printf "%-6s %6s %-5s %4s %4s %9s %10s %10s %9s %11s %11s\n" mode period iface in out in_setup in_hold_FF in_hold_SS out_setup out_hold_FF out_hold_SS; \
	$(call handoff_port_table,$(1)/$(2),func) && $(call handoff_port_table,$(1)/$(2),shift) || exit 1; \
	echo "none: no timed path. The resets have no outputs and no hold check."; \
	echo

$(HANDOFF)/%/summary.txt: $(HANDOFF)/%/fbs_TT.lib $(HANDOFF)/%/fbs.lef $(HANDOFF)/%/fbs.gds \
                          $(foreach grade,$(HANDOFF_GRADES),$(addprefix $(HANDOFF)/%/,$(call handoff_grade_files,$(grade))))
	cmp $(call handoff_gds,$*) $(HANDOFF)/$*/fbs.gds
	for corner in $(HANDOFF_CORNERS); do \
	    grep -q '^library (fbs_'$$corner')' $(HANDOFF)/$*/fbs_$$corner.lib && grep -q '^ *cell ("fbs")' $(HANDOFF)/$*/fbs_$$corner.lib \
	        && grep -q '^\*D_NET' $(HANDOFF)/$*/fbs_$$corner.spef || { echo "handoff: $* $$corner views incomplete"; exit 1; }; \
	done
	grep -q '^module fbs' $(HANDOFF)/$*/fbs.v
	$(foreach grade,$(HANDOFF_GRADES),$(call handoff_grade_check,$(HANDOFF)/$*/$(grade),$(handoff_period_$(grade)),$(handoff_stage_$*)) &&) true
	cmp $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF)/$*/$(grade)/fbs_shift.sdc)
	{ echo "Hand-off of $*, made by make handoff"; \
	  echo; \
	  echo "Inputs (sha256):"; sed 's/^/  /' $(HANDOFF)/$*/inputs.txt; \
	  echo "The views (fbs_CORNER.lib, fbs_CORNER.spef, fbs.lef, fbs.v, fbs.gds) do not depend on the core period and are"; \
	  echo "written once, at the layout's own $(HANDOFF_VIEW_PERIOD) ps. Each speed grade has a folder of its own:"; \
	  $(foreach grade,$(HANDOFF_GRADES),echo "  $(grade)/ $(handoff_frequency_$(grade)), core_clk $(handoff_period_$(grade)) ps in the functional mode";) \
	  echo "with fbs_func.sdc, fbs_shift.sdc and timing/. The shift mode runs at 10 ns in both, and its SDCs are the same."; \
	  echo "Timing on each corner's own extraction, constraints/fbs.sdc with its drivers, one session per grade, mode and"; \
	  echo "corner. TT has views only. Paths in GRADE/timing/: setup_MODE_SS.rpt, hold_MODE_CORNER.rpt, ports_MODE_CORNER.rpt,"; \
	  echo "loop/ with the loop's log."; \
	  echo; \
	  $(foreach grade,$(HANDOFF_GRADES),$(call handoff_grade_summary,$(HANDOFF)/$*,$(grade));) \
	  if [ -d $(HANDOFF)/$*/change ]; then \
	      echo "Metal-only change, in change/: masks.txt, spare_mapping.txt, nets_routed.txt, registers.txt, equivalence.txt"; \
	      sed 's/^/  /' $(HANDOFF)/$*/change/masks.txt; \
	      sed 's/^/  /' $(HANDOFF)/$*/change/equivalence.txt; \
	      echo; \
	  fi; \
	  echo "$(or $(handoff_abstracts_title_$*),$(handoff_abstracts_title))"; \
	  cat $(or $(handoff_abstracts_$*),$(handoff_abstracts)); \
	} > $@.tmp
	mv $@.tmp $@
	cat $@

# The comparison must fail on an abstract with one pin moved.
handoff-compare-bad: tests/cases/handoff/pin_moved.awk scripts/compare_lef.py
	@test -f $(HANDOFF)/fbs/fbs.lef || { echo "handoff-compare-bad: no $(HANDOFF)/fbs/fbs.lef; make handoff first"; exit 1; }
	mkdir -p $(HANDOFF)/compare-bad
	awk -f tests/cases/handoff/pin_moved.awk $(HANDOFF)/fbs/fbs.lef > $(HANDOFF)/compare-bad/pin_moved.lef
	@! cmp -s $(HANDOFF)/fbs/fbs.lef $(HANDOFF)/compare-bad/pin_moved.lef || { echo "the deliberate fault no longer applies"; exit 1; }
	! $(PYTHON) scripts/compare_lef.py $(HANDOFF)/fbs/fbs.lef $(HANDOFF)/compare-bad/pin_moved.lef $(TECH_LEF) \
	    > $(HANDOFF)/compare-bad/compare.log 2>&1
	@grep "^lef: FAIL pin md_valid: shapes differ" $(HANDOFF)/compare-bad/compare.log
	@test $$(grep -c "^lef: FAIL" $(HANDOFF)/compare-bad/compare.log) -eq 1
	@echo "handoff-compare-bad: the comparison fails on the moved pin as it should"

# The grade check must pass on a copy of the base's 1 GHz folder and fail on each fault of the list, each on a
# fresh copy and with the message that the list gives.
HANDOFF_GRADE_FAULTS := tests/cases/handoff/grade_faults.tsv
handoff-grade-bad: $(HANDOFF_GRADE_FAULTS)
	@test -f $(HANDOFF)/fbs/summary.txt || { echo "handoff-grade-bad: no $(HANDOFF)/fbs/summary.txt; make handoff first"; exit 1; }
	rm -rf $(HANDOFF)/grade-bad && mkdir -p $(HANDOFF)/grade-bad
	cp -r $(HANDOFF)/fbs/1g $(HANDOFF)/grade-bad/good
	@$(call handoff_grade_check,$(HANDOFF)/grade-bad/good,$(handoff_period_1g),$(handoff_stage_fbs))
	@echo "handoff-grade-bad: the check passes on the good copy"
	@cases=0; \
	while IFS="$$(printf '\t')" read -r file edit message; do \
	    case "$$file" in ''|'#'*) continue;; esac; \
	    cases=$$((cases + 1)); copy=$(HANDOFF)/grade-bad/case$$cases; \
	    cp -r $(HANDOFF)/grade-bad/good $$copy; \
	    if [ "$$edit" = missing ]; then rm $$copy/$$file; else sed -i -e "$$edit" $$copy/$$file; fi; \
	    if [ -f $$copy/$$file ] && cmp -s $$copy/$$file $(HANDOFF)/grade-bad/good/$$file; then \
	        echo "handoff-grade-bad: case $$cases, the fault to $$file no longer applies"; exit 1; \
	    fi; \
	    if ( $(call handoff_grade_check,$$copy,$(handoff_period_1g),$(handoff_stage_fbs)) ) > $$copy.log 2>&1; then \
	        echo "handoff-grade-bad: case $$cases passed: $$file $$edit"; exit 1; \
	    fi; \
	    grep -qxF "handoff: $$copy: $$message" $$copy.log \
	        || { echo "handoff-grade-bad: case $$cases failed otherwise:"; cat $$copy.log; exit 1; }; \
	    echo "case $$cases: $$(cat $$copy.log)"; \
	done < $(HANDOFF_GRADE_FAULTS); \
	[ $$cases -gt 0 ] || { echo "handoff-grade-bad: no case in $(HANDOFF_GRADE_FAULTS)"; exit 1; }; \
	echo "handoff-grade-bad: the grade check fails on all $$cases faults as it should"

# The derivative's check must pass on its abstract and fail on each fault of the list, each on a fresh copy
# and with the line that the list gives.
HANDOFF_COMPACT_FAULTS := tests/cases/handoff/compact_faults.tsv
HANDOFF_COMPACT_BAD := $(HANDOFF)/fbs_compact/check-bad
handoff-compact-bad: $(HANDOFF_COMPACT_FAULTS) scripts/compare_lef.py
	@for abstract in $(HANDOFF_PIN_REFERENCE) $(HANDOFF)/fbs_compact/fbs.lef; do \
	    test -f $$abstract || { echo "handoff-compact-bad: no $$abstract; make handoff first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_COMPACT_BAD) && mkdir -p $(HANDOFF_COMPACT_BAD)
	$(call handoff_compact_check,$(HANDOFF)/fbs_compact/fbs.lef) > $(HANDOFF_COMPACT_BAD)/good.log \
	    || { cat $(HANDOFF_COMPACT_BAD)/good.log; exit 1; }
	@echo "handoff-compact-bad: the check passes on the derivative's abstract"
	@cases=0; \
	while IFS="$$(printf '\t')" read -r edit message; do \
	    case "$$edit" in ''|'#'*) continue;; esac; \
	    cases=$$((cases + 1)); copy=$(HANDOFF_COMPACT_BAD)/case$$cases.lef; \
	    sed -e "$$edit" $(HANDOFF)/fbs_compact/fbs.lef > $$copy; \
	    if cmp -s $$copy $(HANDOFF)/fbs_compact/fbs.lef; then \
	        echo "handoff-compact-bad: case $$cases, the fault no longer applies: $$edit"; exit 1; \
	    fi; \
	    if $(call handoff_compact_check,$$copy) > $$copy.log 2>&1; then \
	        echo "handoff-compact-bad: case $$cases passed: $$edit"; exit 1; \
	    fi; \
	    grep -qxF "lef: FAIL $$message" $$copy.log \
	        || { echo "handoff-compact-bad: case $$cases failed otherwise:"; cat $$copy.log; exit 1; }; \
	    echo "case $$cases, faults reported $$(grep -c "^lef: FAIL" $$copy.log): lef: FAIL $$message"; \
	done < $(HANDOFF_COMPACT_FAULTS); \
	[ $$cases -gt 0 ] || { echo "handoff-compact-bad: no case in $(HANDOFF_COMPACT_FAULTS)"; exit 1; }; \
	echo "handoff-compact-bad: the derivative's check fails on all $$cases faults as it should"

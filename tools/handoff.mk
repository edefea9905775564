# Hand-off of the base and ECO revisions, included by the top Makefile after tools/flow.mk and tools/eco.mk
#
# The hand-off target first brings the flow and the ECO stage up to date. Past that, no rule here names their
# files as prerequisites, so that the views never set off a rebuild of their own.

HANDOFF := $(BUILD)/handoff
HANDOFF_REVISIONS := fbs fbs_eco
HANDOFF_JOBS ?= 4
HANDOFF_THREADS ?= 4
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef

# Revision inputs: routed database, DEF, GDS, and the loop script's stage and file names
handoff_inputs_fbs = $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds
handoff_loop_fbs = LOOP_STAGE=final FLOW_BUILD=$(HANDOFF)/fbs/timing/loop
handoff_loop_name_fbs = 6_final
handoff_inputs_fbs_eco = $(ECO_FLOW)/7_eco.odb $(ECO_FLOW)/7_eco.def $(ECO_FLOW)/7_eco.gds
handoff_loop_fbs_eco = LOOP_STAGE=eco FLOW_BUILD=$(HANDOFF)/fbs_eco/timing/loop ECO_BUILD=$(HANDOFF)/fbs_eco/timing/loop
handoff_loop_name_fbs_eco = 7_eco

handoff_database = $(word 1,$(handoff_inputs_$(1)))
handoff_def = $(word 2,$(handoff_inputs_$(1)))
handoff_gds = $(word 3,$(handoff_inputs_$(1)))

HANDOFF_CORNERS := SS TT FF
HANDOFF_TIMING := func_SS func_FF shift_SS shift_FF
handoff_files = $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix $(HANDOFF)/$(revision)/,inputs.txt fbs_views.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),fbs_$(corner).lib) fbs_shift.sdc fbs.lef fbs.gds \
    $(foreach run,$(HANDOFF_TIMING),timing/worst_$(run).txt) timing/loop/loop_slack.rpt))
.SECONDARY: $(handoff_files) $(HANDOFF)/lef_compare.txt

.PHONY: handoff handoff-compare-bad

# Every file is made anew on each call, the revisions side by side, from the two routed databases, which
# the flow and the ECO stage bring up to date first.
handoff: final eco
	rm -rf $(addprefix $(HANDOFF)/,$(HANDOFF_REVISIONS) lef_compare.txt)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HANDOFF_JOBS) $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF)/$(revision)/summary.txt)
	cat $(HANDOFF)/lef_compare.txt

# Inputs, and the constraints without the input drivers, which a timing model would otherwise count into every arc
$(HANDOFF)/%/inputs.txt:
	rm -rf $(@D) && mkdir -p $(@D)/logs $(@D)/timing/loop
	sha256sum $(handoff_inputs_$*) constraints/fbs.sdc > $@.tmp
	mv $@.tmp $@

$(HANDOFF)/%/fbs_views.sdc: $(HANDOFF)/%/inputs.txt constraints/fbs.sdc
	grep -v '^set_driving_cell' constraints/fbs.sdc > $@
	! grep -q set_driving_cell $@

# Views, each corner in a session of its own
# The slow corner's session also writes the abstract, the netlist and the functional SDC. The shift SDC comes
# from a session of its own.
handoff_views = FLOW_BUILD=$(HANDOFF)/$(1) FLOW_THREADS=$(HANDOFF_THREADS) VIEW_DB=$(call handoff_database,$(1)) \
	VIEW_DIR=$(HANDOFF)/$(1) VIEW_CORNER=$(2) $(3) laypnr -exit flow/views.tcl > $(HANDOFF)/$(1)/logs/$(4).log 2>&1 \
	|| { tail -20 $(HANDOFF)/$(1)/logs/$(4).log; exit 1; }
HANDOFF_VIEW_SCRIPTS := flow/views.tcl flow/read.tcl flow/checks.tcl

$(HANDOFF)/%/fbs_SS.lib: $(HANDOFF)/%/fbs_views.sdc $(HANDOFF_VIEW_SCRIPTS)
	$(call handoff_views,$*,SS,SIGNOFF_MODE=func VIEW_SDC=fbs_func.sdc,views_SS)
$(HANDOFF)/%/fbs_TT.lib: $(HANDOFF)/%/fbs_views.sdc $(HANDOFF_VIEW_SCRIPTS)
	$(call handoff_views,$*,TT,SIGNOFF_MODE=func,views_TT)
$(HANDOFF)/%/fbs_FF.lib: $(HANDOFF)/%/fbs_views.sdc $(HANDOFF_VIEW_SCRIPTS)
	$(call handoff_views,$*,FF,SIGNOFF_MODE=func,views_FF)
$(HANDOFF)/%/fbs_shift.sdc: $(HANDOFF)/%/fbs_views.sdc $(HANDOFF_VIEW_SCRIPTS)
	$(call handoff_views,$*,SS,SIGNOFF_MODE=shift VIEW_SDC=fbs_shift.sdc VIEW_SDC_ONLY=1,sdc_shift)

$(HANDOFF)/%/fbs.lef: $(HANDOFF)/%/fbs_SS.lib flow/notch_lef.py
	$(PYTHON) flow/notch_lef.py $(HANDOFF)/$*/fbs_abstract.lef $(call handoff_def,$*) > $@.tmp
	mv $@.tmp $@

$(HANDOFF)/%/fbs.gds: $(HANDOFF)/%/inputs.txt
	cp $(call handoff_gds,$*) $@

# Timing reports, each mode and corner in a session of its own with that corner's parasitics
handoff_reports = FLOW_BUILD=$(HANDOFF)/$(1) FLOW_THREADS=$(HANDOFF_THREADS) SIGNOFF_MODE=$(2) REPORT_CORNER=$(3) \
	REPORT_DB=$(call handoff_database,$(1)) REPORT_SPEF=$(HANDOFF)/$(1)/fbs_$(3).spef REPORT_DIR=$(HANDOFF)/$(1)/timing \
	laypnr -exit scripts/handoff_reports.tcl > $(HANDOFF)/$(1)/logs/timing_$(2)_$(3).log 2>&1 \
	|| { tail -20 $(HANDOFF)/$(1)/logs/timing_$(2)_$(3).log; exit 1; }
HANDOFF_REPORT_SCRIPTS := scripts/handoff_reports.tcl constraints/fbs.sdc flow/read.tcl flow/checks.tcl

$(HANDOFF)/%/timing/worst_func_SS.txt: $(HANDOFF)/%/fbs_SS.lib $(HANDOFF_REPORT_SCRIPTS)
	$(call handoff_reports,$*,func,SS)
$(HANDOFF)/%/timing/worst_shift_SS.txt: $(HANDOFF)/%/fbs_SS.lib $(HANDOFF_REPORT_SCRIPTS)
	$(call handoff_reports,$*,shift,SS)
$(HANDOFF)/%/timing/worst_func_FF.txt: $(HANDOFF)/%/fbs_FF.lib $(HANDOFF_REPORT_SCRIPTS)
	$(call handoff_reports,$*,func,FF)
$(HANDOFF)/%/timing/worst_shift_FF.txt: $(HANDOFF)/%/fbs_FF.lib $(HANDOFF_REPORT_SCRIPTS)
	$(call handoff_reports,$*,shift,FF)

# Table loop at SS
# The loop script reads the stage's database and parasitics from its build folder and writes its reports there,
# so it gets a folder of its own with links to the revision's database and the SS parasitics.
$(HANDOFF)/%/timing/loop/loop_slack.rpt: $(HANDOFF)/%/fbs_SS.lib scripts/loop_slack.tcl
	ln -sfn $(abspath $(call handoff_database,$*)) $(@D)/$(handoff_loop_name_$*).odb
	ln -sfn ../../fbs_SS.spef $(@D)/$(handoff_loop_name_$*).spef
	$(handoff_loop_$*) SIGNOFF_MODE=func FLOW_THREADS=$(HANDOFF_THREADS) laypnr -exit scripts/loop_slack.tcl > $(HANDOFF)/$*/logs/loop.log 2>&1 \
	    || { tail -20 $(HANDOFF)/$*/logs/loop.log; exit 1; }
	test -s $@

# The two revisions' abstracts must have the same outline, pins and notch.
$(HANDOFF)/lef_compare.txt: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF)/$(revision)/fbs.lef) scripts/compare_lef.py
	$(PYTHON) scripts/compare_lef.py $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF)/$(revision)/fbs.lef) $(TECH_LEF) > $@.tmp \
	    || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# Checks of the views and the summary
# Hold is given at FF and SS beside each other, from the two sessions' port tables, which list the interfaces
# in the same order.
handoff_port_table = paste $(HANDOFF)/$(1)/timing/ports_$(2)_SS.rpt $(HANDOFF)/$(1)/timing/ports_$(2)_FF.rpt | tail -n +2 \
	| awk 'NF != 18 || $$2 != "SS" || $$11 != "FF" || $$3 != $$12 { print "handoff: unmatched port lines: " $$0 > "/dev/stderr"; exit 1 } \
	       { printf "%-6s %-5s %4s %4s %9s %10s %10s %9s %11s %11s\n", $$1, $$3, $$4, $$5, $$6, $$16, $$7, $$8, $$18, $$9; lines++ } \
	       END { if (lines != 7) exit 1 }'

$(HANDOFF)/%/summary.txt: $(HANDOFF)/%/fbs_TT.lib $(HANDOFF)/%/fbs_shift.sdc $(HANDOFF)/%/fbs.lef $(HANDOFF)/%/fbs.gds \
                          $(foreach run,$(HANDOFF_TIMING),$(HANDOFF)/%/timing/worst_$(run).txt) \
                          $(HANDOFF)/%/timing/loop/loop_slack.rpt $(HANDOFF)/lef_compare.txt
	cmp $(call handoff_gds,$*) $(HANDOFF)/$*/fbs.gds
	for corner in $(HANDOFF_CORNERS); do \
	    grep -q '^library (fbs_'$$corner')' $(HANDOFF)/$*/fbs_$$corner.lib && grep -q '^ *cell ("fbs")' $(HANDOFF)/$*/fbs_$$corner.lib \
	        && grep -q '^\*D_NET' $(HANDOFF)/$*/fbs_$$corner.spef || { echo "handoff: $* $$corner views incomplete"; exit 1; }; \
	done
	grep -q '^module fbs' $(HANDOFF)/$*/fbs.v
	grep -q 'create_clock -name core_clk -period 1250.0000 ' $(HANDOFF)/$*/fbs_func.sdc
	grep -q 'set_case_analysis 0 \[get_ports {scan_en}\]' $(HANDOFF)/$*/fbs_func.sdc
	grep -q 'create_clock -name core_clk -period 10000.0000 ' $(HANDOFF)/$*/fbs_shift.sdc
	grep -q 'set_case_analysis 1 \[get_ports {scan_en}\]' $(HANDOFF)/$*/fbs_shift.sdc
	! grep -q set_driving_cell $(HANDOFF)/$*/fbs_func.sdc $(HANDOFF)/$*/fbs_shift.sdc
	test $$(sed -n '/^Worst of each group/,$$p' $(HANDOFF)/$*/timing/loop/loop_slack.rpt | wc -l) -eq 13
	{ echo "Hand-off of $*, made by make handoff"; \
	  echo; \
	  echo "Inputs (sha256):"; sed 's/^/  /' $(HANDOFF)/$*/inputs.txt; \
	  echo "Timing on each corner's own extraction, constraints/fbs.sdc with its drivers, one session per mode and corner."; \
	  echo "TT has views only. Paths in timing/: setup_MODE_SS.rpt, hold_MODE_CORNER.rpt, ports_MODE_CORNER.rpt, loop/."; \
	  echo; \
	  echo "Worst slack (ps) and failing endpoints"; \
	  printf "%-6s %-6s %8s %8s %8s %8s  %s\n" mode corner setup failing hold failing "worst setup endpoint | worst hold endpoint"; \
	  cat $(foreach run,$(HANDOFF_TIMING),$(HANDOFF)/$*/timing/worst_$(run).txt); \
	  echo; \
	  echo "Table loop, setup at SS in the functional mode (ps), worst of each group"; \
	  sed -n '/^Worst of each group/,$$p' $(HANDOFF)/$*/timing/loop/loop_slack.rpt | tail -n +2; \
	  echo; \
	  echo "Port slack by interface (ps): setup at SS, hold at FF and SS"; \
	  printf "%-6s %-5s %4s %4s %9s %10s %10s %9s %11s %11s\n" mode iface in out in_setup in_hold_FF in_hold_SS out_setup out_hold_FF out_hold_SS; \
	  $(call handoff_port_table,$*,func) && $(call handoff_port_table,$*,shift) || exit 1; \
	  echo "none: no timed path. The resets have no outputs and no hold check."; \
	  echo; \
	  echo "Abstracts of the two revisions"; \
	  cat $(HANDOFF)/lef_compare.txt; \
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

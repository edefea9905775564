# Port traces of the first table loop against the restructured one, included by the top Makefile after sim.mk

# The first RTL's loop files stand in rtl/loop_first/ under their module names. Each variant's bench is built
# once in Verilator, every bench run of design.json runs in both with +trace, and their TRACE and APB lines
# must be equal line for line. A run that fails, prints no TRACE line or differs fails the comparison.
TRACE_DIR := $(BUILD)/trace
# A release's RTL files in a generated reference copy (below), the package first
release_rtl = rtl/$(1)/fbs_pkg.sv $(filter-out %/fbs_pkg.sv,$(wildcard rtl/$(1)/*.sv)) $(wildcard rtl/$(1)/macros/*.sv)

# Mended references
#
# Every reference is earlier RTL, and the bench runs hold the tests of the faults mended since in the tag
# pool, the counter copy loop and the status pair. So each comparison builds its reference from a copy of
# the reference's files with those mends applied by a patch in tests/cases/mends/, and the copies under rtl/
# stay as scripts/release_reference.sh wrote them. Arguments: copy folder, files, patch. A file of rtl/ keeps
# its path below its folder there, any other file goes to the top of the copy's rtl/, and a release copy's
# file loses its generated-copy line. The patch must apply without fuzz.
mended_rtl = $(foreach file,$(2),$(1)/rtl/$(if $(filter rtl/%,$(file)),$(subst $(empty) ,/,$(wordlist 3,9,$(subst /, ,$(file)))),$(notdir $(file))))
define mend_copy
	rm -rf $(1) && mkdir -p $(1)
	for file in $(2); do \
	    case $$file in rtl/*) copy=$(1)/rtl/$${file#rtl/*/};; *) copy=$(1)/rtl/$${file##*/};; esac; \
	    mkdir -p $$(dirname $$copy) || exit 1; \
	    case $$file in rtl/release_*) tail -n +2 $$file;; *) cat $$file;; esac > $$copy || exit 1; \
	done
	patch -d $(1) -p1 --no-backup-if-mismatch --forward --fuzz=0 -s -i $(CURDIR)/$(3)
	touch $(1)/applied
endef

# The first loop's files replace their modules in release 1.0.1's RTL, which has the same ports as the first
# loop, so the comparison also spans the later RTL changes. We keep the 1.0.1 copy for this comparison only.
# Release 1.1 gave the scheduler and the table a scan_en port for their clock gates, which the first loop
# lacks. Both the first loop and the altered loop take release 1.0.1's mends.
LOOP_BASE_RTL := $(call release_rtl,release_1_0_1)
LOOP_MENDS := tests/cases/mends/release_1_0_1.patch
TRACE_FIRST_SRC := $(TRACE_DIR)/first/src
TRACE_FIRST_FILES := $(foreach file,$(LOOP_BASE_RTL),$(or $(wildcard rtl/loop_first/$(notdir $(file))),$(file)))
TRACE_FIRST_RTL := $(call mended_rtl,$(TRACE_FIRST_SRC),$(TRACE_FIRST_FILES))
TRACE_BAD_SRC := $(TRACE_DIR)/bad/src
TRACE_BAD_FILES := $(foreach file,$(LOOP_BASE_RTL),$(or $(wildcard tests/cases/trace/$(notdir $(file))),$(file)))
TRACE_BAD_RTL := $(call mended_rtl,$(TRACE_BAD_SRC),$(TRACE_BAD_FILES))
TRACE_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")

$(TRACE_FIRST_SRC)/applied: $(TRACE_FIRST_FILES) $(LOOP_MENDS) tools/trace.mk
	$(call mend_copy,$(TRACE_FIRST_SRC),$(TRACE_FIRST_FILES),$(LOOP_MENDS))

$(TRACE_BAD_SRC)/applied: $(TRACE_BAD_FILES) $(LOOP_MENDS) tools/trace.mk
	$(call mend_copy,$(TRACE_BAD_SRC),$(TRACE_BAD_FILES),$(LOOP_MENDS))

.PHONY: trace-compare trace-compare-bad trace-events loop-slack loop-slack-routed

# One bench build: variant name and RTL files
trace_build = mkdir -p $(TRACE_DIR)/$(1) && \
	verilator $(VERILATOR_FLAGS) --assert -Mdir $(TRACE_DIR)/$(1)/obj $(TB_FILES) $(2) $(TB_CELLS) > $(TRACE_DIR)/$(1)/build.log 2>&1 \
	|| { tail -30 $(TRACE_DIR)/$(1)/build.log; exit 1; }

$(TRACE_DIR)/first/obj/Vfbs_tb: $(TRACE_FIRST_SRC)/applied $(TB_DEPS) $(TB_CELLS) tools/trace.mk
	$(call trace_build,first,$(TRACE_FIRST_RTL))

# The base RTL with the base bench is the current side of the loop, release and ECO trace comparisons. It is
# compiled once, with explicit paths, and each comparison takes a copy of the binary.
BASE_TRACE_DIR := $(BUILD)/trace_base
BASE_TRACE_BIN := $(BASE_TRACE_DIR)/obj/Vfbs_tb
$(BASE_TRACE_BIN): $(SIM_RTL) $(TB_DEPS) $(TB_CELLS) tools/trace.mk
	mkdir -p $(BASE_TRACE_DIR)
	verilator $(VERILATOR_FLAGS) --assert -Mdir $(BASE_TRACE_DIR)/obj $(TB_FILES) $(SIM_RTL) $(TB_CELLS) \
	    > $(BASE_TRACE_DIR)/build.log 2>&1 || { tail -30 $(BASE_TRACE_DIR)/build.log; exit 1; }

$(TRACE_DIR)/new/obj/Vfbs_tb: $(BASE_TRACE_BIN)
	mkdir -p $(@D) && cp $< $@

$(TRACE_DIR)/bad/obj/Vfbs_tb: $(TRACE_BAD_SRC)/applied $(TB_DEPS) $(TB_CELLS) tools/trace.mk
	$(call trace_build,bad,$(TRACE_BAD_RTL))

# Every run in the reference and the candidate variant, then the traces compared; the summary goes to
# $(TRACE_DIR)/<candidate>.txt. Every run must pass the bench in both variants and give equal traces. An
# optional third argument names a file of the runs in which the candidate is meant to act otherwise, as the
# write-upgrade RTL does on the base bench, one a line: the run's plusargs joined by commas, its first
# differing trace line, that line's cycle and the cause. Each such run must differ exactly there, and the
# candidate alone may fail the bench in it.
trace_compare = failed=0; runs=0; cycles=0; index=0; listed_runs=0; : > $(TRACE_DIR)/$(2).txt; \
	for run in $(TRACE_RUNS); do \
	    index=$$((index + 1)); \
	    name=$$(printf 'run%02d' $$index); \
	    args=$$(echo $$run | tr ',' ' '); \
	    for variant in $(1) $(2); do \
	        $(TRACE_DIR)/$$variant/obj/Vfbs_tb $$args +trace > $(TRACE_DIR)/$$variant/$$name.log 2>&1; \
	        grep -E '^(TRACE|APB) ' $(TRACE_DIR)/$$variant/$$name.log > $(TRACE_DIR)/$$variant/$$name.trace; \
	    done; \
	    first_end=$$(grep -v '^- ' $(TRACE_DIR)/$(1)/$$name.log | tail -1); \
	    second_end=$$(grep -v '^- ' $(TRACE_DIR)/$(2)/$$name.log | tail -1); \
	    lines=$$(grep -c '^TRACE ' $(TRACE_DIR)/$(2)/$$name.trace); \
	    apb=$$(grep -c '^APB ' $(TRACE_DIR)/$(2)/$$name.trace); \
	    listed=$(if $(3),$$(awk -v run="$$run" '$$1 == run { print $$2 " " $$3 }' $(3)),); \
	    if [ "$$first_end" != "BENCH PASS" ] || { [ "$$second_end" != "BENCH PASS" ] && [ -z "$$listed" ]; }; then \
	        result="FAIL run ended with '$$first_end' and '$$second_end'"; \
	    elif [ "$$lines" -eq 0 ] || ! grep -q '^TRACE ' $(TRACE_DIR)/$(1)/$$name.trace; then \
	        result="FAIL no trace"; \
	    elif cmp -s $(TRACE_DIR)/$(1)/$$name.trace $(TRACE_DIR)/$(2)/$$name.trace; then \
	        result="same"; \
	        [ -z "$$listed" ] || result="FAIL same, listed as differing at line and cycle $$listed"; \
	    else \
	        line=$$(cmp $(TRACE_DIR)/$(1)/$$name.trace $(TRACE_DIR)/$(2)/$$name.trace | sed -n 's/.* line //p'); \
	        where="$$line $$(sed -n "$${line}p" $(TRACE_DIR)/$(1)/$$name.trace | awk '{ print $$2 }')"; \
	        if [ -z "$$listed" ]; then \
	            result="FAIL differs from line $$line"; \
	        elif [ "$$where" = "$$listed" ]; then \
	            result="differs from line $$line, cycle $$(echo $$where | cut -d ' ' -f 2), as listed"; \
	            listed_runs=$$((listed_runs + 1)); \
	        else \
	            result="FAIL differs at line and cycle $$where, listed at $$listed"; \
	        fi; \
	    fi; \
	    runs=$$((runs + 1)); \
	    cycles=$$((cycles + lines)); \
	    printf 'trace: %s %-26s %7d core cycles %5d APB cycles  %s\n' $$name "$$args" $$lines $$apb "$$result" \
	        | tee -a $(TRACE_DIR)/$(2).txt; \
	    case "$$result" in FAIL*) failed=1;; esac; \
	done; \
	[ $$runs -gt 0 ] || { echo "trace: no bench runs in design.json" | tee -a $(TRACE_DIR)/$(2).txt; failed=1; }; \
	summary="$$runs runs, $$cycles core cycles equal"; \
	$(if $(3),[ $$listed_runs -eq $$(grep -c . $(3)) ] \
	    || { echo "trace: $(3) lists a run that does not differ where it says" | tee -a $(TRACE_DIR)/$(2).txt; failed=1; }; \
	summary="$$runs runs and $$cycles core cycles; $$listed_runs runs differ as listed and the others are equal";) \
	if [ $$failed -eq 0 ]; then \
	    echo "trace: PASS $$summary" | tee -a $(TRACE_DIR)/$(2).txt; \
	else \
	    echo "trace: FAIL" | tee -a $(TRACE_DIR)/$(2).txt; \
	fi; \
	[ $$failed -eq 0 ]

trace-compare: $(TRACE_DIR)/first/obj/Vfbs_tb $(TRACE_DIR)/new/obj/Vfbs_tb
	@$(call trace_compare,first,new)

# The comparison must fail on the loop in tests/cases/trace/, whose clear in T2 joins the lookup behind it by
# the T0 compare, one cycle early. The bench itself passes that loop in some runs.
trace-compare-bad: $(TRACE_DIR)/first/obj/Vfbs_tb $(TRACE_DIR)/bad/obj/Vfbs_tb
	@! { $(call trace_compare,first,bad); }
	@grep -q '^trace: run.* FAIL differs' $(TRACE_DIR)/bad.txt
	@echo "trace comparison fails on the altered loop, as it must"

# How often the bench runs reach each case of the restructured loop, summed over every run
$(TRACE_DIR)/events/obj/Vfbs_tb: $(SIM_RTL) $(TB_DEPS) $(TB_CELLS) tests/cases/trace/loop_events.sv tools/trace.mk
	$(call trace_build,events,$(SIM_RTL) tests/cases/trace/loop_events.sv)

trace-events: $(TRACE_DIR)/events/obj/Vfbs_tb
	@index=0; \
	for run in $(TRACE_RUNS); do \
	    index=$$((index + 1)); \
	    $(TRACE_DIR)/events/obj/Vfbs_tb $$(echo $$run | tr ',' ' ') > $(TRACE_DIR)/events/$$(printf 'run%02d' $$index).log 2>&1; \
	done
	@cat $(TRACE_DIR)/events/*.log | awk '$$1 == "EVENT" { sum[$$2] += $$3 } END { for (name in sum) printf "event: %-26s %8d\n", name, sum[name] }' \
	    | sort | tee $(TRACE_DIR)/events.txt
	@[ -s $(TRACE_DIR)/events.txt ]

# Setup slack of the loop on a placed design
loop-slack: $(FLOW_DIR)/3_place.odb scripts/loop_slack.tcl
	rm -f $(FLOW_DIR)/loop_slack.rpt $(FLOW_DIR)/loop_paths.rpt
	$(FLOW_ENV) laypnr -exit scripts/loop_slack.tcl > $(FLOW_DIR)/loop_slack.log 2>&1 || (tail -20 $(FLOW_DIR)/loop_slack.log; exit 1)
	grep "^loop:" $(FLOW_DIR)/loop_slack.log

# The same on the routed design, with the trees and extracted wires
loop-slack-routed: $(FLOW_DIR)/6_final.def scripts/loop_slack.tcl
	rm -f $(FLOW_DIR)/loop_slack.rpt $(FLOW_DIR)/loop_paths.rpt
	$(FLOW_ENV) LOOP_STAGE=final laypnr -exit scripts/loop_slack.tcl > $(FLOW_DIR)/loop_slack_routed.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/loop_slack_routed.log; exit 1)
	grep "^loop:" $(FLOW_DIR)/loop_slack_routed.log

# Loop slack and setup by group of one layout as built, in GROUPS_DIR: the routed base, or with GROUPS_STAGE
# place, eco or meco the placed base, the ECO or the metal-only change. It builds nothing, so a layout that is missing fails.
GROUPS_STAGE ?= final
GROUPS_DIR ?= $(BUILD)/groups/$(GROUPS_STAGE)
.PHONY: loop-groups
loop-groups: scripts/loop_slack.tcl scripts/path_groups.tcl
	@mkdir -p $(GROUPS_DIR)
	$(MECO_ENV) LOOP_STAGE=$(GROUPS_STAGE) LOOP_DIR=$(GROUPS_DIR) laypnr -exit scripts/loop_slack.tcl > $(GROUPS_DIR)/loop_slack.log 2>&1 \
	    || (tail -20 $(GROUPS_DIR)/loop_slack.log; exit 1)
	$(MECO_ENV) PATH_STAGE=$(GROUPS_STAGE) PATH_REPORT=$(GROUPS_DIR)/path_groups.rpt laypnr -exit scripts/path_groups.tcl \
	    > $(GROUPS_DIR)/path_groups.log 2>&1 || (tail -20 $(GROUPS_DIR)/path_groups.log; exit 1)
	grep "^loop:" $(GROUPS_DIR)/loop_slack.log
	grep "^groups:\|^loop_" $(GROUPS_DIR)/path_groups.rpt

# Current RTL against release 1.1's
#
# rtl/release_1_1/ and eco/release_1_1_rtl.patch hold the release's RTL and ECO RTL patch as committed in
# 8db8946, and rtl/release_1_0_1/ and eco/release_1_0_1_rtl.patch those of 8d5ab9e, all written by
# scripts/release_reference.sh. Only the loop comparison above reads the 1.0.1 copy, and no target reads its
# patch, which the script writes with it. No design.json names them, so neither the bench nor the synthesis
# reads them. Each revision's bench runs on release 1.1's RTL with its mends (tests/cases/mends/) and on the
# current RTL, and every run must pass in both with equal port traces.
RELEASE_DIR := $(BUILD)/release
RELEASE_FILES := $(call release_rtl,release_1_1)
RELEASE_MENDS := tests/cases/mends/release_1_1.patch
RELEASE_SRC := $(RELEASE_DIR)/reference/src
RELEASE_RTL := $(call mended_rtl,$(RELEASE_SRC),$(RELEASE_FILES))
RELEASE_BAD_RTL := $(foreach file,$(SIM_RTL),$(or $(wildcard tests/cases/release/$(notdir $(file))),$(file)))

.PHONY: release-reference release-reference-check release-compare release-compare-bad eco-release-compare

release-reference:
	scripts/release_reference.sh 1.0.1 8d5ab9e
	scripts/release_reference.sh 1.1 8db8946

release-reference-check:
	@status=0; \
	scripts/release_reference.sh --check 1.0.1 8d5ab9e || status=1; \
	scripts/release_reference.sh --check 1.1 8db8946 || status=1; \
	exit $$status

# Base bench
$(RELEASE_DIR)/reference/obj/Vfbs_tb $(RELEASE_DIR)/new/obj/Vfbs_tb $(RELEASE_DIR)/bad/obj/Vfbs_tb: TRACE_DIR := $(RELEASE_DIR)

$(RELEASE_SRC)/applied: $(RELEASE_FILES) $(RELEASE_MENDS) tools/trace.mk
	$(call mend_copy,$(RELEASE_SRC),$(RELEASE_FILES),$(RELEASE_MENDS))

$(RELEASE_DIR)/reference/obj/Vfbs_tb: $(RELEASE_SRC)/applied $(TB_DEPS) $(TB_CELLS) tools/trace.mk
	$(call trace_build,reference,$(RELEASE_RTL))

$(RELEASE_DIR)/new/obj/Vfbs_tb: $(BASE_TRACE_BIN)
	mkdir -p $(@D) && cp $< $@

$(RELEASE_DIR)/bad/obj/Vfbs_tb: $(RELEASE_BAD_RTL) $(TB_DEPS) $(TB_CELLS) tools/trace.mk
	$(call trace_build,bad,$(RELEASE_BAD_RTL))

release-compare: TRACE_DIR := $(RELEASE_DIR)
release-compare: $(RELEASE_DIR)/reference/obj/Vfbs_tb $(RELEASE_DIR)/new/obj/Vfbs_tb
	@$(call trace_compare,reference,new)

# ECO bench, taken from the copy that make eco-source writes (build/eco/src, eco.mk's ECO_SRC, which is read
# after this file). The release's ECO RTL is its patch applied to a copy of its RTL without the generated-copy
# lines, and then its mends in the form that the ECO takes (tests/cases/mends/).
RELEASE_ECO_DIR := $(RELEASE_DIR)/eco
RELEASE_ECO_SRC := $(BUILD)/eco/src
RELEASE_ECO_MENDS := tests/cases/mends/eco_release_1_1.patch
RELEASE_ECO_RTL := $(call mended_rtl,$(RELEASE_ECO_DIR)/src,$(RELEASE_FILES))
RELEASE_ECO_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('eco/design.json'))['bench']['plusargs']))")

$(RELEASE_ECO_DIR)/src/applied: $(RELEASE_FILES) eco/release_1_1_rtl.patch $(RELEASE_ECO_MENDS) tools/trace.mk
	rm -rf $(@D) && mkdir -p $(@D)
	for file in $(RELEASE_FILES); do \
	    copy=$(@D)/rtl/$${file#rtl/release_1_1/}; \
	    mkdir -p $$(dirname $$copy) && tail -n +2 $$file > $$copy || exit 1; \
	done
	patch -d $(@D) -p1 --no-backup-if-mismatch --forward -s -i $(CURDIR)/eco/release_1_1_rtl.patch
	patch -d $(@D) -p1 --no-backup-if-mismatch --forward --fuzz=0 -s -i $(CURDIR)/$(RELEASE_ECO_MENDS)
	touch $@

$(RELEASE_ECO_DIR)/reference/obj/Vfbs_tb $(RELEASE_ECO_DIR)/new/obj/Vfbs_tb: TRACE_DIR := $(RELEASE_ECO_DIR)
$(RELEASE_ECO_DIR)/reference/obj/Vfbs_tb $(RELEASE_ECO_DIR)/new/obj/Vfbs_tb: \
	TB_FILES := $(patsubst $(TB_DIR)/%,$(RELEASE_ECO_SRC)/tb/%,$(TB_FILES))
$(RELEASE_ECO_DIR)/reference/obj/Vfbs_tb $(RELEASE_ECO_DIR)/new/obj/Vfbs_tb: \
	VERILATOR_FLAGS := $(subst +incdir+$(TB_DIR),+incdir+$(RELEASE_ECO_SRC)/tb,$(VERILATOR_FLAGS))

$(RELEASE_ECO_DIR)/reference/obj/Vfbs_tb: $(RELEASE_ECO_DIR)/src/applied $(RELEASE_ECO_SRC)/applied $(TB_CELLS) tools/trace.mk
	$(call trace_build,reference,$(RELEASE_ECO_RTL))

$(RELEASE_ECO_DIR)/new/obj/Vfbs_tb: $(RELEASE_ECO_SRC)/applied eco/design.json $(TB_CELLS) tools/trace.mk
	$(call trace_build,new,$(ECO_BENCH_RTL))

eco-release-compare: TRACE_DIR := $(RELEASE_ECO_DIR)
eco-release-compare: TRACE_RUNS := $(RELEASE_ECO_RUNS)
eco-release-compare: $(RELEASE_ECO_DIR)/reference/obj/Vfbs_tb $(RELEASE_ECO_DIR)/new/obj/Vfbs_tb
	@$(call trace_compare,reference,new)

# The comparison must fail on the register file in tests/cases/release/, whose read port is clocked by the
# write enable, with a trace line that differs in at least one run (a trace cut short is not enough). Run this
# target and release-compare one at a time, since both write the reference's run logs.
release-compare-bad: TRACE_DIR := $(RELEASE_DIR)
release-compare-bad: $(RELEASE_DIR)/reference/obj/Vfbs_tb $(RELEASE_DIR)/bad/obj/Vfbs_tb tests/cases/release/fbs_regfile_128x64.sv
	@! { $(call trace_compare,reference,bad); }
	@differ=0; \
	for trace in $(RELEASE_DIR)/bad/run*.trace; do \
	    cmp $(RELEASE_DIR)/reference/$$(basename $$trace) $$trace | grep -q ' differ: ' && differ=$$((differ + 1)); \
	done; \
	echo "release-compare-bad: a trace line differs in $$differ runs"; \
	[ $$differ -gt 0 ]
	@echo "release comparison fails on the altered register file, as it must"

# Four-state form of both release comparisons
#
# The same runs in the simulator, which starts every flop and memory unknown and keeps unknowns through the
# logic, so that a port must be unknown in the same cycles in both RTLs, where Verilator's two states would
# compare whatever values it gave them. A variant's build writes a script in place of the Verilator binary,
# which compiles and runs the bench on the variant's files with the run's plusargs, so that trace_compare
# serves unchanged. The bad form runs the base comparison on an APB read mux that leaves the bits that no
# register drives unknown in place of zero (tests/cases/release/read_value_unknown.sed). In two states those
# bits settle to zero, and the Verilator comparison finds every trace equal; in four states they reach
# apb_prdata, and every run must fail.
RELEASE_X_DIR := $(BUILD)/release_x
RELEASE_X_ECO_DIR := $(RELEASE_X_DIR)/eco

.PHONY: release-compare-x release-compare-x-bad eco-release-compare-x

# Arguments: variant folder, bench folder, files
define xstate_runner
	mkdir -p $(1)/obj
	echo '#!/bin/sh' > $(1)/obj/Vfbs_tb.tmp
	echo 'exec poppy sim --top fbs_tb --seed 1 --threads 1 +incdir+$(2) $(strip $(3)) "$$@"' >> $(1)/obj/Vfbs_tb.tmp
	chmod +x $(1)/obj/Vfbs_tb.tmp
	mv $(1)/obj/Vfbs_tb.tmp $(1)/obj/Vfbs_tb
endef

$(RELEASE_X_DIR)/reference/obj/Vfbs_tb: $(RELEASE_SRC)/applied $(TB_DEPS) $(TB_CELLS) tools/trace.mk
	$(call xstate_runner,$(RELEASE_X_DIR)/reference,$(TB_DIR),$(RELEASE_RTL) $(TB_CELLS) $(TB_FILES))

$(RELEASE_X_DIR)/new/obj/Vfbs_tb: $(SIM_RTL) $(TB_DEPS) $(TB_CELLS) tools/trace.mk
	$(call xstate_runner,$(RELEASE_X_DIR)/new,$(TB_DIR),$(SIM_RTL) $(TB_CELLS) $(TB_FILES))

$(RELEASE_X_DIR)/bad/src/fbs_cfg.sv: rtl/fbs_cfg.sv tests/cases/release/read_value_unknown.sed
	mkdir -p $(@D)
	sed -f tests/cases/release/read_value_unknown.sed rtl/fbs_cfg.sv > $@
	! cmp -s rtl/fbs_cfg.sv $@

$(RELEASE_X_DIR)/bad/obj/Vfbs_tb: $(SIM_RTL) $(RELEASE_X_DIR)/bad/src/fbs_cfg.sv $(TB_DEPS) $(TB_CELLS) tools/trace.mk
	$(call xstate_runner,$(RELEASE_X_DIR)/bad,$(TB_DIR),$(filter-out rtl/fbs_cfg.sv,$(SIM_RTL)) $(RELEASE_X_DIR)/bad/src/fbs_cfg.sv $(TB_CELLS) $(TB_FILES))

release-compare-x: TRACE_DIR := $(RELEASE_X_DIR)
release-compare-x: $(RELEASE_X_DIR)/reference/obj/Vfbs_tb $(RELEASE_X_DIR)/new/obj/Vfbs_tb
	@$(call trace_compare,reference,new)

release-compare-x-bad: TRACE_DIR := $(RELEASE_X_DIR)
release-compare-x-bad: $(RELEASE_X_DIR)/reference/obj/Vfbs_tb $(RELEASE_X_DIR)/bad/obj/Vfbs_tb
	@! { $(call trace_compare,reference,bad); }
	@runs=$$(grep -c '^trace: run' $(RELEASE_X_DIR)/bad.txt); \
	failing=$$(grep -c '^trace: run.* FAIL' $(RELEASE_X_DIR)/bad.txt); \
	if [ "$$runs" -eq 0 ] || [ "$$failing" -ne "$$runs" ]; then \
	    echo "four-state release comparison: $$failing of $$runs runs fail on the read mux with unknown bits"; exit 1; \
	fi; \
	echo "four-state release comparison fails all $$runs runs on the read mux with unknown bits, as it must"

# ECO bench: the release's ECO RTL and the current ECO RTL, each with the ECO bench from build/eco/src
RELEASE_X_ECO_TB := $(RELEASE_ECO_SRC)/tb
RELEASE_X_ECO_TB_FILES := $(patsubst $(TB_DIR)/%,$(RELEASE_X_ECO_TB)/%,$(TB_FILES))

$(RELEASE_X_ECO_DIR)/reference/obj/Vfbs_tb: $(RELEASE_ECO_DIR)/src/applied $(RELEASE_ECO_SRC)/applied $(TB_CELLS) tools/trace.mk
	$(call xstate_runner,$(RELEASE_X_ECO_DIR)/reference,$(RELEASE_X_ECO_TB),$(RELEASE_ECO_RTL) $(TB_CELLS) $(RELEASE_X_ECO_TB_FILES))

$(RELEASE_X_ECO_DIR)/new/obj/Vfbs_tb: $(RELEASE_ECO_SRC)/applied eco/design.json $(TB_CELLS) tools/trace.mk
	$(call xstate_runner,$(RELEASE_X_ECO_DIR)/new,$(RELEASE_X_ECO_TB),$(ECO_BENCH_RTL) $(TB_CELLS) $(RELEASE_X_ECO_TB_FILES))

eco-release-compare-x: TRACE_DIR := $(RELEASE_X_ECO_DIR)
eco-release-compare-x: TRACE_RUNS := $(RELEASE_ECO_RUNS)
eco-release-compare-x: $(RELEASE_X_ECO_DIR)/reference/obj/Vfbs_tb $(RELEASE_X_ECO_DIR)/new/obj/Vfbs_tb
	@$(call trace_compare,reference,new)

# Source, bench and port traces of the wide-memory derivative fbs_wide
#
# Its RTL is the compact derivative's with wide/rtl.patch on top, in which the fault buffer keeps its lines
# in one 256x256 RAM. The bench is the metal-only revision's, unchanged.

WIDE_DIR := $(BUILD)/wide
WIDE_SRC := $(WIDE_DIR)/src
WIDE_DESIGN := wide/design.json
WIDE_PATCHES := $(COMPACT_PATCHES) wide/rtl.patch
WIDE_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(WIDE_DESIGN)'))['files']))")
WIDE_TB_FILES := $(patsubst $(TB_DIR)/%,$(WIDE_SRC)/tb/%,$(TB_FILES))
WIDE_BENCH_DIR := $(WIDE_DIR)/bench

.PHONY: wide-source wide-source-check wide-bench wide-trace-compare wide-trace-compare-bad wide-trace-compare-x \
        wide-trace-compare-x-bad wide-check-reset-x wide-check-reset-x-bad

# Patched copy of the RTL and bench
wide-source: $(WIDE_SRC)/applied
$(WIDE_SRC)/applied: $(RTL_FILES) $(wildcard tb/*) $(WIDE_PATCHES)
	rm -rf $(WIDE_SRC) && mkdir -p $(WIDE_SRC)
	cp -r rtl tb $(WIDE_SRC)/
	for patch in $(WIDE_PATCHES); do \
	    patch -d $(WIDE_SRC) -p1 --no-backup-if-mismatch --forward -s -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

# The bench must equal the compact derivative's byte for byte, and the RTL may differ from it only in the
# fault buffer and the two added files. The design file may differ from the compact one only in the source
# folder and the added file and macro.
WIDE_SOURCE_CHANGES := Files COMPACT/rtl/fbs_fb.sv differ|Only in WIDE/rtl: fbs_ram_256x256.sv|Only in WIDE/rtl/macros: fakeram7_256x256.sv

# The compact rule makes its source again in the derivative's folder, so that the check reads no other build's
# output.
WIDE_COMPACT_SRC := $(WIDE_DIR)/compact/src

wide-source-check: wide-source
	$(MAKE) --no-print-directory COMPACT_DIR=$(WIDE_DIR)/compact compact-source
	diff -r $(WIDE_COMPACT_SRC)/tb $(WIDE_SRC)/tb
	{ diff -rq $(WIDE_COMPACT_SRC)/rtl $(WIDE_SRC)/rtl; [ $$? -eq 1 ]; } > $(WIDE_DIR)/rtl_changes.txt
	sed -i -e 's# and $(WIDE_SRC)/rtl/[^ ]*##' -e 's#$(WIDE_COMPACT_SRC)/#COMPACT/#g' -e 's#$(WIDE_SRC)/#WIDE/#g' \
	    $(WIDE_DIR)/rtl_changes.txt
	printf '%s\n' '$(WIDE_SOURCE_CHANGES)' | tr '|' '\n' | LC_ALL=C sort > $(WIDE_DIR)/rtl_changes.expect
	LC_ALL=C sort $(WIDE_DIR)/rtl_changes.txt | diff $(WIDE_DIR)/rtl_changes.expect -
	python3 -c "import json, sys; \
	compact = json.load(open('compact/design.json')); wide = json.load(open('$(WIDE_DESIGN)')); \
	text = json.dumps(wide).replace('$(WIDE_SRC)/', '$(COMPACT_SRC)/'); wide = json.loads(text); \
	wide['files'].remove('$(COMPACT_SRC)/rtl/fbs_ram_256x256.sv'); \
	wide['files'].remove('$(COMPACT_SRC)/rtl/macros/fakeram7_256x256.sv'); \
	wide['macros'].remove('fakeram7_256x256'); \
	sys.exit(0 if wide == compact else 'wide-source-check: $(WIDE_DESIGN) differs from compact/design.json')"
	@echo "wide-source-check: $$(find $(WIDE_SRC)/tb -type f | wc -l) bench files equal, the RTL differs in fbs_fb.sv and two added files"

# Every run of the design file, built and run as the sign-off does
WIDE_BENCH_RUNS := $(shell python3 -c "import json; \
	print(' '.join(run.replace(' ', ',') for run in json.load(open('$(WIDE_DESIGN)'))['bench']['plusargs']))")

wide-bench: $(WIDE_BENCH_DIR)/obj/Vfbs_tb
	@runs="$(WIDE_BENCH_RUNS)"; [ -n "$$runs" ] || { echo "wide-bench: no runs in $(WIDE_DESIGN)"; exit 1; }; \
	failed=0; index=0; total=0; \
	for run in $$runs; do \
	    index=$$((index + 1)); \
	    log=$(WIDE_BENCH_DIR)/$$(printf 'run%02d' $$index).log; \
	    start=$$(date +%s.%N); \
	    $(WIDE_BENCH_DIR)/obj/Vfbs_tb $$(echo $$run | tr ',' ' ') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    total=$$(echo "$$total + $$seconds" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    printf '%-34s %6.2f s  %s\n' "$$(echo $$run | tr ',' ' ')" $$seconds "$$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	printf '%-34s %6.2f s\n' total $$total; \
	[ $$failed -eq 0 ] && echo "wide-bench: PASS $$index runs"

# Port traces against the metal-only RTL
#
# The reference is the metal-only RTL, patched from the sources into a copy of its own so that the
# comparison reads no other lane's folder. Both sides run the metal-only bench of the wide copy. The runs are
# those of the metal-only comparisons, each write-upgrade run with DISABLE at 0 and at 1, and the switch and
# merge order runs with DISABLE at 0 and at 1. Every TRACE and APB line must be equal.
WIDE_TRACE_DIR := $(WIDE_DIR)/trace
WIDE_BIN_DIR := $(WIDE_TRACE_DIR)/bin
WIDE_REFERENCE_SRC := $(WIDE_TRACE_DIR)/metal_only
WIDE_REFERENCE_RTL := $(patsubst rtl/%,$(WIDE_REFERENCE_SRC)/rtl/%,$(RTL_FILES))
WIDE_BAD_SRC := $(WIDE_TRACE_DIR)/bad_src
WIDE_TRACE_RUNS := $(MECO_RUNS_ON) $(MECO_RUNS_OFF) +test=switch,+disable=0 +test=switch,+disable=1 \
                   +test=merge_order,+disable=0 +test=merge_order,+disable=1

$(WIDE_REFERENCE_SRC)/applied: $(RTL_FILES) $(filter %/rtl.patch,$(COMPACT_PATCHES))
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	for patch in $(filter %/rtl.patch,$(COMPACT_PATCHES)); do \
	    patch -d $(@D) -p1 --no-backup-if-mismatch --forward -s -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

$(WIDE_BAD_SRC)/%/applied: $(WIDE_SRC)/applied tests/cases/wide/%.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(WIDE_SRC)/rtl $(@D)/
	patch -d $(@D) -p1 --no-backup-if-mismatch --forward -s -i $(CURDIR)/tests/cases/wide/$*.patch
	touch $@

include tools/wide_sim.mk

$(WIDE_BIN_DIR)/reference/obj/Vfbs_tb: $(WIDE_SRC)/applied $(WIDE_REFERENCE_SRC)/applied $(TB_CELLS)
	$(call trace_build,reference,$(WIDE_REFERENCE_RTL))

$(WIDE_BIN_DIR)/wide/obj/Vfbs_tb: $(WIDE_SRC)/applied $(WIDE_DESIGN) $(TB_CELLS)
	$(call trace_build,wide,$(WIDE_RTL_FILES))

$(WIDE_BIN_DIR)/%/obj/Vfbs_tb: $(WIDE_SRC)/applied $(WIDE_BAD_SRC)/%/applied $(WIDE_DESIGN) $(TB_CELLS)
	$(call trace_build,$*,$(patsubst $(WIDE_SRC)/%,$(WIDE_BAD_SRC)/$*/%,$(WIDE_RTL_FILES)))

# A comparison's variant runs a build's binary from a folder of its own, where its logs and traces go.
# Arguments: comparison folder, variant, build folder
wide_trace_variant = mkdir -p $(1)/$(2)/obj && ln -sfn $(CURDIR)/$(3)/obj/Vfbs_tb $(1)/$(2)/obj/Vfbs_tb

# A bad RTL must give a trace line that differs in some run, beside failing the comparison.
# Arguments: comparison folder
wide_trace_differs = differ=0; \
	for trace in $(1)/bad/run*.trace; do \
	    cmp $(1)/reference/$$(basename $$trace) $$trace | grep -q ' differ: ' && differ=$$((differ + 1)); \
	done; \
	echo "$(notdir $(1)): a trace line differs in $$differ runs"; \
	[ $$differ -gt 0 ]

# The bad RTL writes the second and third faults of each line to each other's place in the word
WIDE_BAD_TRACE := lanes_swapped

wide-trace-compare: TRACE_DIR := $(WIDE_TRACE_DIR)/compare
wide-trace-compare: TRACE_RUNS := $(WIDE_TRACE_RUNS)
wide-trace-compare: $(WIDE_BIN_DIR)/reference/obj/Vfbs_tb $(WIDE_BIN_DIR)/wide/obj/Vfbs_tb
	@$(call wide_trace_variant,$(TRACE_DIR),reference,$(WIDE_BIN_DIR)/reference)
	@$(call wide_trace_variant,$(TRACE_DIR),wide,$(WIDE_BIN_DIR)/wide)
	@$(call trace_compare,reference,wide)

wide-trace-compare-bad: TRACE_DIR := $(WIDE_TRACE_DIR)/compare_bad
wide-trace-compare-bad: TRACE_RUNS := $(WIDE_TRACE_RUNS)
wide-trace-compare-bad: $(WIDE_BIN_DIR)/reference/obj/Vfbs_tb $(WIDE_BIN_DIR)/$(WIDE_BAD_TRACE)/obj/Vfbs_tb
	@$(call wide_trace_variant,$(TRACE_DIR),reference,$(WIDE_BIN_DIR)/reference)
	@$(call wide_trace_variant,$(TRACE_DIR),bad,$(WIDE_BIN_DIR)/$(WIDE_BAD_TRACE))
	@rm -f $(TRACE_DIR)/bad/run*.trace
	@! { $(call trace_compare,reference,bad); }
	@$(call wide_trace_differs,$(TRACE_DIR))
	@echo "wide-trace-compare-bad: the comparison fails on $(WIDE_BAD_TRACE), as it must"

# Four-state form of the comparison, in the simulator that starts every flop and memory unknown, on the same
# runs. Each build is a script that compiles and runs the bench with a run's plusargs.
WIDE_TRACE_X_DIR := $(WIDE_DIR)/trace_x
WIDE_X_BIN_DIR := $(WIDE_TRACE_X_DIR)/bin
WIDE_BAD_RTL_FILES := $(patsubst $(WIDE_SRC)/%,$(WIDE_BAD_SRC)/$(WIDE_BAD_TRACE)/%,$(WIDE_RTL_FILES))

$(WIDE_X_BIN_DIR)/reference/obj/Vfbs_tb: $(WIDE_SRC)/applied $(WIDE_REFERENCE_SRC)/applied $(TB_CELLS) tools/trace.mk
	$(call xstate_runner,$(WIDE_X_BIN_DIR)/reference,$(WIDE_SRC)/tb,$(WIDE_REFERENCE_RTL) $(TB_CELLS) $(WIDE_TB_FILES))

$(WIDE_X_BIN_DIR)/wide/obj/Vfbs_tb: $(WIDE_SRC)/applied $(WIDE_DESIGN) $(TB_CELLS) tools/trace.mk
	$(call xstate_runner,$(WIDE_X_BIN_DIR)/wide,$(WIDE_SRC)/tb,$(WIDE_RTL_FILES) $(TB_CELLS) $(WIDE_TB_FILES))

$(WIDE_X_BIN_DIR)/bad/obj/Vfbs_tb: $(WIDE_SRC)/applied $(WIDE_BAD_SRC)/$(WIDE_BAD_TRACE)/applied $(TB_CELLS) tools/trace.mk
	$(call xstate_runner,$(WIDE_X_BIN_DIR)/bad,$(WIDE_SRC)/tb,$(WIDE_BAD_RTL_FILES) $(TB_CELLS) $(WIDE_TB_FILES))

wide-trace-compare-x: TRACE_DIR := $(WIDE_TRACE_X_DIR)/compare
wide-trace-compare-x: TRACE_RUNS := $(WIDE_TRACE_RUNS)
wide-trace-compare-x: $(WIDE_X_BIN_DIR)/reference/obj/Vfbs_tb $(WIDE_X_BIN_DIR)/wide/obj/Vfbs_tb
	@$(call wide_trace_variant,$(TRACE_DIR),reference,$(WIDE_X_BIN_DIR)/reference)
	@$(call wide_trace_variant,$(TRACE_DIR),wide,$(WIDE_X_BIN_DIR)/wide)
	@$(call trace_compare,reference,wide)

wide-trace-compare-x-bad: TRACE_DIR := $(WIDE_TRACE_X_DIR)/compare_bad
wide-trace-compare-x-bad: TRACE_RUNS := $(WIDE_TRACE_RUNS)
wide-trace-compare-x-bad: $(WIDE_X_BIN_DIR)/reference/obj/Vfbs_tb $(WIDE_X_BIN_DIR)/bad/obj/Vfbs_tb
	@$(call wide_trace_variant,$(TRACE_DIR),reference,$(WIDE_X_BIN_DIR)/reference)
	@$(call wide_trace_variant,$(TRACE_DIR),bad,$(WIDE_X_BIN_DIR)/bad)
	@rm -f $(TRACE_DIR)/bad/run*.trace
	@! { $(call trace_compare,reference,bad); }
	@$(call wide_trace_differs,$(TRACE_DIR))
	@echo "wide-trace-compare-x-bad: the four-state comparison fails on $(WIDE_BAD_TRACE), as it must"

# Four-state reset check on the wide RTL, and on a copy whose replay head has lost its reset
wide-check-reset-x wide-check-reset-x-bad: $(WIDE_SRC)/applied
	$(MAKE) --no-print-directory $(patsubst wide-%,%,$@) RESET_DIR=$(WIDE_DIR)/reset_x RTL_FILES="$(WIDE_RTL_FILES)"

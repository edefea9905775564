# fbs: fault batcher and migration scheduler
TOP := fbs
BUILD := build
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIGNOFF_JOBS ?= 5
SIGNOFF_PARALLEL ?= 3
SIGNOFF_ARGS ?=

.PHONY: all ci ci-signoff eco-ci-signoff meco-ci-signoff signoff lock

all: final views eco handoff

include tools/flow.mk
include tools/sim.mk
include tools/trace.mk
include tools/checks.mk
include tools/cdc.mk
include model/model.mk
include eco/eco.mk
include tools/eco.mk
include meco/meco.mk
include tools/meco.mk
include compact/compact.mk
include wide/wide.mk
include tools/handoff.mk
include proofs/proofs.mk
include proofs/descriptor_hold.mk
include scripts/power.mk
include scripts/clock.mk
include scripts/spares.mk

# Sign-off
lock:
	signoff lock

# All three revisions and the compact derivative at both grades, from one layout of each: the base is rebuilt
# and signed off as fbs (800 MHz) and fbs_1g (1 GHz), the ECO is applied to its routed database and signed off
# as fbs_eco and fbs_eco_1g, the metal-only change is made on the ECO's routed database and signed off as
# fbs_meco and fbs_meco_1g, and the derivative is laid out in its own folder and signed off as fbs_compact and
# fbs_compact_1g, and the wide-memory derivative likewise as fbs_wide and fbs_wide_1g. The own checks that
# time the design run once for each grade's period. Every step runs, and
# any failing fails the target. Three levels run side by side. A release names its levels, for example
# SIGNOFF_LEVELS="fbs fbs_eco" with --release.
SIGNOFF_LEVELS ?= fbs fbs_eco fbs_meco fbs_compact fbs_wide fbs_1g fbs_eco_1g fbs_meco_1g fbs_compact_1g fbs_wide_1g
GRADE_PERIODS := 1250 1000

signoff: final views eco meco compact-final wide-final
	status=0; \
	$(MAKE) check-scan check-floorplan spare-check check-reset-x cfg-cdc-check sram-duty prove-open-run prove-descriptor-hold release-compare \
	    release-compare-x || status=1; \
	$(MAKE) compact-source-check compact-check-scan compact-check-floorplan compact-spare-check compact-check-reset-x || status=1; \
	$(MAKE) wide-source-check wide-pin-table-check wide-bench wide-trace-compare wide-trace-compare-x wide-check-scan wide-check-floorplan \
	    wide-spare-check wide-check-reset-x wide-track-map wide-lookup-check || status=1; \
	for period in $(GRADE_PERIODS); do \
	    CORE_PERIOD_PS=$$period $(MAKE) loop-slack-routed eco-loop-slack meco-loop-slack meco-paths compact-loop-slack-routed wide-loop-slack-routed || status=1; \
	    for corner in SS TT FF; do CORE_PERIOD_PS=$$period $(MAKE) clock-arrivals CORNER=$$corner || status=1; done; \
	done; \
	$(MAKE) eco-checks eco-spare-check eco-equivalence eco-sram-duty eco-prove-open-run eco-prove-descriptor-hold eco-except eco-release-compare eco-release-compare-x || status=1; \
	$(MAKE) meco-checks meco-equivalence meco-bench meco-trace-compare-eco meco-trace-compare-base || status=1; \
	mkdir -p $(BUILD)/signoff; \
	printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $(SIGNOFF_PARALLEL) -I LEVEL sh -c \
	    'signoff run signoff/LEVEL.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/LEVEL > $(BUILD)/signoff/LEVEL.log 2>&1' \
	    || status=1; \
	for level in $(SIGNOFF_LEVELS); do cat $(BUILD)/signoff/$$level.log; done; \
	exit $$status

# Continuous integration: the bench with its coverage and mutants, the flow through placement with equivalence
# and the early sign-off, and the own checks, each also seen to fail on its bad input. The ECO revision's steps
# with the base's trace comparisons, the metal-only revision's steps, the compact derivative's flow through
# placement with its checks and then every proof, and the wide-memory derivative's source, four-state trace
# comparison, flow through placement and checks, run beside the rest in lanes of their own. The derivatives' lanes make what they need of other builds again in their own folders, so that
# each runs alone from a clean checkout (make ci-compact, make ci-wide). Two of the metal-only comparisons
# close the ECO lane, long after the metal-only lane has made their sources. Every step runs, and the last
# line counts them.
CI_STEPS := place ci-signoff equivalence early check-floorplan check-floorplan-bad spare-check-placed check-reset-x check-reset-x-bad \
            cfg-cdc-check cfg-cdc-check-bad bench-bad power-breakdown-bad sram-duty sram-duty-bad
CI_ECO_STEPS := eco-source eco-ci-signoff eco-trace-compare eco-release-compare eco-early eco-sram-duty eco-release-compare-x \
                trace-compare trace-compare-bad release-compare release-compare-bad release-compare-x release-compare-x-bad \
                meco-trace-compare-base meco-trace-compare-bad
CI_MECO_STEPS := meco-source meco-ci-signoff meco-bench-bad meco-trace-compare-eco meco-route-bad meco-equivalence-synth \
                 meco-early
CI_COMPACT_STEPS := compact-synth compact-place compact-source-check compact-early compact-check-floorplan \
                    compact-check-floorplan-bad compact-equivalence compact-check-reset-x compact-check-reset-x-bad \
                    prove-open-run prove-open-run-bad prove-descriptor-hold prove-descriptor-hold-bad \
                    eco-prove-open-run eco-prove-descriptor-hold
CI_WIDE_STEPS := wide-source-check wide-lookup-check wide-trace-compare-x wide-trace-compare-x-bad wide-synth wide-place wide-early \
                 wide-check-floorplan wide-check-floorplan-bad wide-equivalence wide-check-reset-x wide-check-reset-x-bad

# One lane: its steps in order, each line of the log ending with the step's verdict and time
ci_lane = passed=0; failed=0; \
	for step in $(1); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	    else failed=$$((failed + 1)); result=failed; fi; \
	    echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done

ci:
	@mkdir -p $(BUILD) && rm -f $(BUILD)/ci-eco.count $(BUILD)/ci-meco.count $(BUILD)/ci-compact.count $(BUILD)/ci-wide.count
	@( $(call ci_lane,$(CI_ECO_STEPS)); echo "$$passed $$failed" > $(BUILD)/ci-eco.count ) > $(BUILD)/ci-eco.log 2>&1 & \
	eco_lane=$$!; \
	( $(call ci_lane,$(CI_MECO_STEPS)); echo "$$passed $$failed" > $(BUILD)/ci-meco.count ) > $(BUILD)/ci-meco.log 2>&1 & \
	meco_lane=$$!; \
	( $(call ci_lane,$(CI_COMPACT_STEPS)); echo "$$passed $$failed" > $(BUILD)/ci-compact.count ) > $(BUILD)/ci-compact.log 2>&1 & \
	compact_lane=$$!; \
	( $(call ci_lane,$(CI_WIDE_STEPS)); echo "$$passed $$failed" > $(BUILD)/ci-wide.count ) > $(BUILD)/ci-wide.log 2>&1 & \
	wide_lane=$$!; \
	$(call ci_lane,$(CI_STEPS)); \
	wait $$eco_lane; \
	wait $$meco_lane; \
	wait $$compact_lane; \
	wait $$wide_lane; \
	for lane in eco meco compact wide; do \
	    cat $(BUILD)/ci-$$lane.log; \
	    if [ -s $(BUILD)/ci-$$lane.count ]; then \
	        read lane_passed lane_failed < $(BUILD)/ci-$$lane.count; \
	        passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	    else \
	        echo "ci: the $$lane lane ended without a count"; failed=$$((failed + 1)); \
	    fi; \
	    rm -f $(BUILD)/ci-$$lane.count; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# One derivative's lane alone
.PHONY: ci-compact ci-wide
ci-compact:
	@$(call ci_lane,$(CI_COMPACT_STEPS)); echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0
ci-wide:
	@$(call ci_lane,$(CI_WIDE_STEPS)); echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-signoff:
	signoff run signoff/fbs.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci

# The ECO revision's lock, design, bench and coverage on its patched copy
eco-ci-signoff: eco-source
	signoff run signoff/fbs_eco.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco-ci

# The same for the metal-only revision, and its early check on the synthesized netlist at both grades
meco-ci-signoff: meco-source
	signoff run signoff/fbs_meco.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/meco-ci

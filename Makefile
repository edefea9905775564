# fbs: fault batcher and migration scheduler
TOP := fbs
BUILD := build
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIGNOFF_JOBS ?= 7
SIGNOFF_PARALLEL ?= 2
SIGNOFF_ARGS ?=

.PHONY: all ci ci-signoff eco-ci-signoff signoff lock

all: final views eco handoff

include tools/flow.mk
include tools/sim.mk
include tools/trace.mk
include tools/checks.mk
include model/model.mk
include eco/eco.mk
include tools/eco.mk
include tools/handoff.mk
include proofs/proofs.mk
include proofs/descriptor_hold.mk
include scripts/power.mk
include scripts/clock.mk
include scripts/spares.mk

# Sign-off
lock:
	signoff lock

# Both revisions at both grades, from one layout of each: the base is rebuilt and signed off as fbs (800 MHz)
# and fbs_1g (1 GHz), and the ECO is applied to its routed database and signed off as fbs_eco and fbs_eco_1g.
# The own checks that time the design run once for each grade's period. Every step runs, and any failing
# fails the target. Two levels run side by side. A release names its levels, for example
# SIGNOFF_LEVELS="fbs fbs_eco" with --release.
SIGNOFF_LEVELS ?= fbs fbs_eco fbs_1g fbs_eco_1g
GRADE_PERIODS := 1250 1000

signoff: final views eco
	status=0; \
	$(MAKE) check-scan check-floorplan spare-check check-reset-x sram-duty prove-open-run prove-descriptor-hold release-compare release-compare-x || status=1; \
	for period in $(GRADE_PERIODS); do \
	    CORE_PERIOD_PS=$$period $(MAKE) loop-slack-routed eco-loop-slack || status=1; \
	    for corner in SS TT FF; do CORE_PERIOD_PS=$$period $(MAKE) clock-arrivals CORNER=$$corner || status=1; done; \
	done; \
	$(MAKE) eco-checks eco-spare-check eco-equivalence eco-sram-duty eco-prove-open-run eco-prove-descriptor-hold eco-except eco-release-compare eco-release-compare-x || status=1; \
	mkdir -p $(BUILD)/signoff; \
	printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $(SIGNOFF_PARALLEL) -I LEVEL sh -c \
	    'signoff run signoff/LEVEL.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/LEVEL > $(BUILD)/signoff/LEVEL.log 2>&1' \
	    || status=1; \
	for level in $(SIGNOFF_LEVELS); do cat $(BUILD)/signoff/$$level.log; done; \
	exit $$status

# Continuous integration: the bench with its coverage and mutants, the flow through placement with
# equivalence and the early sign-off, and the own checks, each also seen to fail on its bad input. The ECO
# revision's steps and the base's trace comparisons run beside the rest in a second lane, since neither
# waits for the other, and the two lanes then take about as long. Every step runs, and the last line counts
# them.
CI_STEPS := ci-signoff place equivalence early check-floorplan check-floorplan-bad check-reset-x check-reset-x-bad \
            bench-bad prove-open-run prove-open-run-bad prove-descriptor-hold prove-descriptor-hold-bad power-breakdown-bad \
            sram-duty sram-duty-bad
CI_ECO_STEPS := eco-source eco-ci-signoff eco-trace-compare eco-prove-open-run eco-prove-descriptor-hold eco-release-compare \
                eco-early eco-sram-duty eco-release-compare-x \
                trace-compare trace-compare-bad release-compare release-compare-bad release-compare-x release-compare-x-bad

ci:
	@mkdir -p $(BUILD) && rm -f $(BUILD)/ci-eco.count
	@( passed=0; failed=0; \
	   for step in $(CI_ECO_STEPS); do \
	       start=$$(date +%s); \
	       if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	       else failed=$$((failed + 1)); result=failed; fi; \
	       echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	   done; \
	   echo "$$passed $$failed" > $(BUILD)/ci-eco.count ) > $(BUILD)/ci-eco.log 2>&1 & \
	eco_lane=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	    else failed=$$((failed + 1)); result=failed; fi; \
	    echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	wait $$eco_lane; \
	cat $(BUILD)/ci-eco.log; \
	if [ -s $(BUILD)/ci-eco.count ]; then \
	    read eco_passed eco_failed < $(BUILD)/ci-eco.count; \
	    passed=$$((passed + eco_passed)); failed=$$((failed + eco_failed)); \
	else \
	    echo "ci: the ECO lane ended without a count"; failed=$$((failed + 1)); \
	fi; \
	rm -f $(BUILD)/ci-eco.count; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run signoff/fbs.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci

# The ECO revision's lock, design, bench and coverage on its patched copy
eco-ci-signoff: eco-source
	signoff run signoff/fbs_eco.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco-ci

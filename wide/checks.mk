# Own checks of the wide-memory derivative, included by wide/wide.mk

WIDE_CASES := tests/cases/wide
WIDE_CHECK_ENV := FLOW_BUILD=$(WIDE_FLOW) FLOW_VARIANT="wide compact" SRAM_MASTERS="$(WIDE_SRAM_MASTERS)" \
                  UTILIZATION_TARGET=64 MACRO_COUNT=8 PIN_REFERENCE=flow/wide/pins.txt

.PHONY: wide-check-floorplan-bad wide-spare-check-bad

# Floorplan check on a copy of the derivative's placed layout with the fault buffer in R90, a pin lifted off
# its edge, a pin moved along its edge and a cell in the notch, naming each fault
WIDE_FLOORPLAN_BAD := $(WIDE_FLOW)/floorplan_bad

wide-check-floorplan-bad: wide-place $(WIDE_CASES)/bad_floorplan.tcl $(WIDE_CASES)/bad_place.expect scripts/check_floorplan.tcl
	@mkdir -p $(WIDE_FLOORPLAN_BAD)
	$(WIDE_CHECK_ENV) BAD_DEF_IN=$(WIDE_FLOW)/3_place.def BAD_DEF_OUT=$(WIDE_FLOORPLAN_BAD)/bad_place.def \
	    openroad -exit -no_init $(WIDE_CASES)/bad_floorplan.tcl > $(WIDE_FLOORPLAN_BAD)/edit.log 2>&1 \
	    || (tail -20 $(WIDE_FLOORPLAN_BAD)/edit.log; exit 1)
	@if $(WIDE_CHECK_ENV) CHECK_DEF=$(WIDE_FLOORPLAN_BAD)/bad_place.def openroad -exit -no_init scripts/check_floorplan.tcl \
	        > $(WIDE_FLOORPLAN_BAD)/check.log 2>&1; then \
	    echo "check_floorplan passed the bad floorplan"; exit 1; \
	fi
	@for check in $$(cat $(WIDE_CASES)/bad_place.expect); do \
	    grep "^FAIL $$check:" $(WIDE_FLOORPLAN_BAD)/check.log || { echo "check_floorplan missed $$check"; exit 1; }; \
	done

# Spare check on copies of the routed layout: one with faults on five spares, each of which must be named,
# and one with the western clusters taken out, which the reach limit must fail
WIDE_SPARE_BAD := $(WIDE_DIR)/spare/bad

wide-spare-check-bad: wide-final scripts/spare_table.tcl $(WIDE_CASES)/bad_spares.tcl $(WIDE_CASES)/bad_spares.expect \
                      $(WIDE_CASES)/far_spares.tcl
	@mkdir -p $(WIDE_SPARE_BAD)
	for case in bad_spares far_spares; do \
	    $(WIDE_CHECK_ENV) BAD_DEF_IN=$(WIDE_FLOW)/6_final.def BAD_DEF_OUT=$(WIDE_SPARE_BAD)/$$case.def openroad -exit -no_init \
	        $(WIDE_CASES)/$$case.tcl > $(WIDE_SPARE_BAD)/$$case.edit.log 2>&1 || { tail -20 $(WIDE_SPARE_BAD)/$$case.edit.log; exit 1; }; \
	    ! $(WIDE_CHECK_ENV) CHECK_DEF=$(WIDE_SPARE_BAD)/$$case.def SPARE_TABLE=$(WIDE_SPARE_BAD)/$$case.csv openroad -exit -no_init \
	        scripts/spare_table.tcl > $(WIDE_SPARE_BAD)/$$case.log 2>&1 || exit 1; \
	done
	@while read -r fault; do \
	    grep -F "spares: FAIL $$fault" $(WIDE_SPARE_BAD)/bad_spares.log || { echo "the spare check missed: $$fault"; exit 1; }; \
	done < $(WIDE_CASES)/bad_spares.expect
	grep -F "spares: FAIL reach:" $(WIDE_SPARE_BAD)/far_spares.log
	@echo "wide-spare-check-bad: the check fails on all $$(grep -c . $(WIDE_CASES)/bad_spares.expect) faults and on the reach, as it must"

# Script lookup through the chain of variant folders, and the stop on a balance target without its script
.PHONY: wide-lookup-check
wide-lookup-check: flow/read.tcl $(WIDE_CASES)/lookup.tcl
	@mkdir -p $(WIDE_DIR)
	FLOW_BUILD=$(WIDE_DIR) openroad -exit -no_init $(WIDE_CASES)/lookup.tcl > $(WIDE_DIR)/lookup.log 2>&1 \
	    || { grep "^lookup:" $(WIDE_DIR)/lookup.log; tail -5 $(WIDE_DIR)/lookup.log; exit 1; }
	grep "^lookup:" $(WIDE_DIR)/lookup.log

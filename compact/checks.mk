# Own checks of the compact derivative, included by compact/compact.mk

COMPACT_CASES := tests/cases/compact
COMPACT_CHECK_ENV := FLOW_BUILD=$(COMPACT_FLOW) FLOW_VARIANT=compact UTILIZATION_TARGET=65

.PHONY: compact-check-floorplan-bad compact-check-scan-bad compact-floorplan-cases compact-check-reset-x compact-check-reset-x-bad compact-spare-check-bad

# Floorplan check on bad layouts
# Beside the base's bad floorplans, the check must fail the base's placed layout, which is laid out for 52%,
# and a copy of the derivative's own with a macro in R90, a pin lifted off its edge and a cell in the notch,
# naming each fault. The base is placed again in the derivative's folder, so that the check reads no other
# build's output.
BASE_PLACE_FLOW := $(COMPACT_DIR)/base_flow
BASE_PLACE_DEF := $(BASE_PLACE_FLOW)/3_place.def
COMPACT_FLOORPLAN_BAD := $(COMPACT_FLOW)/floorplan_bad

compact-check-floorplan-bad: compact-floorplan-cases

compact-floorplan-cases: compact-place $(COMPACT_CASES)/bad_floorplan.tcl scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory FLOW_DIR=$(BASE_PLACE_FLOW) $(BASE_PLACE_FLOW)/3_place.odb
	@mkdir -p $(COMPACT_FLOORPLAN_BAD)
	$(COMPACT_CHECK_ENV) BAD_DEF_IN=$(COMPACT_FLOW)/3_place.def BAD_DEF_OUT=$(COMPACT_FLOORPLAN_BAD)/bad_place.def \
	    openroad -exit -no_init $(COMPACT_CASES)/bad_floorplan.tcl > $(COMPACT_FLOORPLAN_BAD)/edit.log 2>&1 \
	    || (tail -20 $(COMPACT_FLOORPLAN_BAD)/edit.log; exit 1)
	@for case in base_place:$(BASE_PLACE_DEF) bad_place:$(COMPACT_FLOORPLAN_BAD)/bad_place.def; do \
	    name=$${case%%:*}; layout=$${case#*:}; log=$(COMPACT_FLOORPLAN_BAD)/$$name.log; \
	    if $(COMPACT_CHECK_ENV) CHECK_DEF=$$layout openroad -exit -no_init scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "check_floorplan passed the bad floorplan $$layout"; exit 1; \
	    fi; \
	    for check in $$(cat $(COMPACT_CASES)/$$name.expect); do \
	        grep "^FAIL $$check:" $$log || { echo "check_floorplan missed $$check in $$layout"; exit 1; }; \
	    done; \
	done

# Four-state reset check on the derivative's RTL, and on a copy whose replay head has lost its reset
compact-check-reset-x compact-check-reset-x-bad: compact-source
	$(COMPACT_MAKE) $(patsubst compact-%,%,$@) RESET_DIR=$(COMPACT_DIR)/reset_x

# Spare check on a copy of the routed layout with faults on the derivative's own spares, each of which must be
# named. The layout must have been built (make compact-final).
COMPACT_SPARE_BAD := $(COMPACT_DIR)/spare/bad

compact-spare-check-bad: $(COMPACT_FLOW)/6_final.def scripts/spare_table.tcl $(COMPACT_CASES)/bad_spares.tcl $(COMPACT_CASES)/bad_spares.expect
	@mkdir -p $(COMPACT_SPARE_BAD)
	$(COMPACT_CHECK_ENV) BAD_DEF_IN=$(COMPACT_FLOW)/6_final.def BAD_DEF_OUT=$(COMPACT_SPARE_BAD)/bad.def openroad -exit -no_init \
	    $(COMPACT_CASES)/bad_spares.tcl > $(COMPACT_SPARE_BAD)/edit.log 2>&1 || (tail -20 $(COMPACT_SPARE_BAD)/edit.log; exit 1)
	! $(COMPACT_CHECK_ENV) CHECK_DEF=$(COMPACT_SPARE_BAD)/bad.def SPARE_TABLE=$(COMPACT_SPARE_BAD)/table.csv openroad -exit -no_init \
	    scripts/spare_table.tcl > $(COMPACT_SPARE_BAD)/check.log 2>&1
	@while read -r fault; do \
	    grep -F "spares: FAIL $$fault" $(COMPACT_SPARE_BAD)/check.log || { echo "the spare check missed: $$fault"; exit 1; }; \
	done < $(COMPACT_CASES)/bad_spares.expect
	@echo "compact-spare-check-bad: the check fails on all $$(grep -c . $(COMPACT_CASES)/bad_spares.expect) faults, as it must"

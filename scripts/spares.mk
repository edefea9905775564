# Spare cells: their mix from the synthesized netlist, and their table and checks on the routed layout

SPARE_DIR ?= $(BUILD)/spare
SPARE_TABLE_OUT ?= doc/spare_cells.csv

.PHONY: spare-mix spare-table spare-check spare-check-bad

# The mix file that placement reads (generated, committed)
spare-mix: $(FLOW_DIR)/1_synth.v scripts/spare_mix.py
	python3 scripts/spare_mix.py $(FLOW_DIR)/1_synth.v flow/spare_mix.txt

# The table of every spare with its cluster, master, place and clock (generated, committed)
spare-table: $(FLOW_DIR)/6_final.def scripts/spare_table.tcl
	@mkdir -p $(SPARE_DIR)
	$(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/6_final.def SPARE_TABLE=$(SPARE_TABLE_OUT) openroad -exit -no_init scripts/spare_table.tcl \
	    > $(SPARE_DIR)/table.log 2>&1 || (tail -20 $(SPARE_DIR)/table.log; exit 1)
	grep "^spares:" $(SPARE_DIR)/table.log

# Spare checks on a routed DEF (SPARE_DEF), the base's by default
SPARE_DEF ?= $(FLOW_DIR)/6_final.def
spare-check: $(SPARE_DEF) scripts/spare_table.tcl
	@mkdir -p $(SPARE_DIR)
	$(FLOW_ENV) CHECK_DEF=$(SPARE_DEF) SPARE_TABLE=$(SPARE_DIR)/check.csv openroad -exit -no_init scripts/spare_table.tcl \
	    > $(SPARE_DIR)/check.log 2>&1 || (grep "^spares:" $(SPARE_DIR)/check.log; exit 1)
	grep "^spares:" $(SPARE_DIR)/check.log

# The check must fail on a layout (SPARE_DEF) with an untied input, a driven output, a flop on a gated leaf and
# a spare that is no longer fixed, and name each.
spare-check-bad: $(SPARE_DEF) scripts/spare_table.tcl tests/cases/spares/bad_spares.tcl
	@mkdir -p $(SPARE_DIR)/bad
	$(FLOW_ENV) BAD_DEF_IN=$(SPARE_DEF) BAD_DEF_OUT=$(SPARE_DIR)/bad/bad.def openroad -exit -no_init \
	    tests/cases/spares/bad_spares.tcl > $(SPARE_DIR)/bad/edit.log 2>&1 || (tail -20 $(SPARE_DIR)/bad/edit.log; exit 1)
	! $(FLOW_ENV) CHECK_DEF=$(SPARE_DIR)/bad/bad.def SPARE_TABLE=$(SPARE_DIR)/bad/table.csv openroad -exit -no_init \
	    scripts/spare_table.tcl > $(SPARE_DIR)/bad/check.log 2>&1
	grep -q "FAIL spare_03_00_AO32x1/A1 is on" $(SPARE_DIR)/bad/check.log
	grep -q "FAIL spare_04_02_AND2x2/Y drives spare_bad_output" $(SPARE_DIR)/bad/check.log
	grep -q "FAIL spare_05_17_SDFHx1/CLK hangs on a gated leaf" $(SPARE_DIR)/bad/check.log
	grep -q "FAIL spare_06_06_OA211x2 is PLACED" $(SPARE_DIR)/bad/check.log
	@echo "spare-check-bad: the check fails on all four faults, as it must"

# The ECO must carry every spare over as the base has it: fixed, in the same place, on the same nets and
# leaves, with the same cells on its chain hops. The tables' header lines name their layouts and are left out.
.PHONY: eco-spare-check
eco-spare-check: $(FLOW_DIR)/6_final.def $(ECO_DIR)/flow/7_eco.def scripts/spare_table.tcl
	@mkdir -p $(SPARE_DIR)
	for stage in base:$(FLOW_DIR)/6_final.def eco:$(ECO_DIR)/flow/7_eco.def; do \
	    $(FLOW_ENV) CHECK_DEF=$${stage#*:} SPARE_TABLE=$(SPARE_DIR)/$${stage%%:*}.csv openroad -exit -no_init scripts/spare_table.tcl \
	        > $(SPARE_DIR)/$${stage%%:*}.log 2>&1 || { grep "^spares:" $(SPARE_DIR)/$${stage%%:*}.log; exit 1; }; \
	done
	grep "^spares: [0-9]* cells in" $(SPARE_DIR)/eco.log
	grep -v '^#' $(SPARE_DIR)/base.csv > $(SPARE_DIR)/base.rows
	grep -v '^#' $(SPARE_DIR)/eco.csv > $(SPARE_DIR)/eco.rows
	diff $(SPARE_DIR)/base.rows $(SPARE_DIR)/eco.rows > $(SPARE_DIR)/eco.diff || { head $(SPARE_DIR)/eco.diff; exit 1; }
	@echo "eco-spare-check: every spare, its place, nets, leaf and hop cells are as in the base"

# The ECO's comparison must fail on the bad layout's table, whose spares differ from the base's.
.PHONY: eco-spare-check-bad
eco-spare-check-bad: spare-check-bad
	test -s $(SPARE_DIR)/bad/table.csv
	$(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/6_final.def SPARE_TABLE=$(SPARE_DIR)/base.csv openroad -exit -no_init scripts/spare_table.tcl \
	    > $(SPARE_DIR)/base.log 2>&1
	! diff $(SPARE_DIR)/base.csv $(SPARE_DIR)/bad/table.csv > $(SPARE_DIR)/bad/eco.diff
	grep -c "^[<>] spare_" $(SPARE_DIR)/bad/eco.diff
	@echo "eco-spare-check-bad: the comparison finds the changed spares, as it must"

# The checks on the placed layout, which CI builds: the placed spares are fixed, tied and on ungated
# clock nets, and the check fails on the bad placed layout
.PHONY: spare-check-placed
spare-check-placed: $(FLOW_DIR)/3_place.odb
	$(MAKE) --no-print-directory spare-check spare-check-bad SPARE_DEF=$(FLOW_DIR)/3_place.def

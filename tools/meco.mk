# Metal-only revision fbs_meco: synthesis of its RTL for the sign-off's comparison, the metal-only stage on the
# write-upgrade layout, and its equivalence; included by the top Makefile after meco/meco.mk and tools/eco.mk

MECO_FLOW := $(MECO_DIR)/flow
MECO_SYNTH_RTL := $(filter-out %/fakeram_256x64.sv %/fakeregfile_128x64.sv,$(MECO_RTL_FILES))
MECO_ENV := FLOW_BUILD=$(FLOW_DIR) ECO_BUILD=$(ECO_FLOW) MECO_BUILD=$(MECO_FLOW) ROUTE_HOOKS=tools/route_hooks.tcl

.PHONY: meco-synth meco meco-equivalence meco-equivalence-synth meco-equivalence-layout meco-eqcheck-synth meco-eqcheck-layout

$(MECO_FLOW)/1_synth.stamp: $(MECO_SRC)/applied tools/synth.tcl constraints/fbs.sdc flow-force
	@mkdir -p $(@D)
	@sha256sum $(MECO_SYNTH_RTL) tools/synth.tcl constraints/fbs.sdc > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Synthesis of the patched RTL with the base's script, which the sign-off compares the routed netlist with
meco-synth: $(MECO_FLOW)/1_synth.v
$(MECO_FLOW)/1_synth.v: $(MECO_FLOW)/1_synth.stamp
	rm -rf $(MECO_FLOW)/synth && mkdir -p $(MECO_FLOW)/synth
	gatesyn tools/synth.tcl $(TOP) $(MECO_FLOW)/synth/netlist.v $(MECO_FLOW)/synth/stages $(MECO_FLOW)/synth \
	    constraints/fbs.sdc $(MECO_SYNTH_RTL) > $(MECO_FLOW)/1_synth.log 2>&1 || (tail -20 $(MECO_FLOW)/1_synth.log; exit 1)
	mv $(MECO_FLOW)/synth/netlist.v $@

# The metal-only stage: point edits on spares, the changed nets routed with every other net held, the splice,
# the proof that no other net and no cell changed, and the final checks, extraction and timing
meco: $(MECO_FLOW)/8_meco.def $(MECO_FLOW)/8_meco.gds
$(MECO_FLOW)/8_meco.stamp: $(ECO_FLOW)/7_eco.def $(ECO_FLOW)/7_eco.odb meco/edits.txt constraints/fbs.sdc flow/read.tcl flow/checks.tcl \
                           flow/report.tcl flow/meco.tcl flow/meco_route.tcl flow/meco_final.tcl scripts/def_splice.py \
                           scripts/def_wires_compare.py tools/route_hooks.tcl flow-force
	$(call stamp)
$(MECO_FLOW)/8_meco.def $(MECO_FLOW)/8_meco.v &: $(MECO_FLOW)/8_meco.stamp
	$(MECO_ENV) MECO_EDITS=meco/edits.txt laypnr -exit flow/meco.tcl > $(MECO_FLOW)/8_meco_edit.log 2>&1 \
	    || (tail -20 $(MECO_FLOW)/8_meco_edit.log; exit 1)
	grep -h "^meco: .* edits on spares" $(MECO_FLOW)/8_meco_edit.log
	$(MECO_ENV) MECO_PATCHED_DEF=$(MECO_FLOW)/8_meco_patched.def MECO_NETS=$(MECO_FLOW)/8_meco_nets.txt \
	    MECO_ROUTED_DEF=$(MECO_FLOW)/8_meco_scratch.def MECO_LAYERS=M2-M4 laypnr -exit flow/meco_route.tcl \
	    > $(MECO_FLOW)/8_meco_route.log 2>&1 || (tail -20 $(MECO_FLOW)/8_meco_route.log; exit 1)
	grep -h "^meco: .*router violations\|^meco: wires on" $(MECO_FLOW)/8_meco_route.log
	python3 scripts/def_splice.py $(MECO_FLOW)/8_meco_patched.def $(MECO_FLOW)/8_meco_scratch.def $(MECO_FLOW)/8_meco_nets.txt \
	    $(MECO_FLOW)/8_meco.def.tmp
	python3 scripts/def_wires_compare.py $(ECO_FLOW)/7_eco.def $(MECO_FLOW)/8_meco.def.tmp --allow $(MECO_FLOW)/8_meco_nets.txt \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef --frozen-layers M7 M8 M9 V6 V7 V8 V9 > $(MECO_FLOW)/8_meco_compare.txt 2>&1 \
	    || (grep -v '^  ' $(MECO_FLOW)/8_meco_compare.txt | tail -8; exit 1)
	grep -v '^  ' $(MECO_FLOW)/8_meco_compare.txt | tail -5
	mv $(MECO_FLOW)/8_meco.def.tmp $(MECO_FLOW)/8_meco.def
	$(MECO_ENV) laypnr -exit flow/meco_final.tcl > $(MECO_FLOW)/8_meco_final.log 2>&1 || (tail -20 $(MECO_FLOW)/8_meco_final.log; exit 1)
	grep -h "^meco:" $(MECO_FLOW)/8_meco_final.log
	head -4 $(MECO_FLOW)/8_meco_wns.rpt
$(MECO_FLOW)/8_meco.gds: $(MECO_FLOW)/8_meco.def flow/stream.py
	$(PYTHON) flow/stream.py $(MECO_FLOW)/8_meco.def $@.tmp $(PLATFORM)/KLayout/asap7.lyt 'fakeram_256x64|fakeregfile_128x64' \
	    $(STREAM_LEFS) $(STREAM_GDS) > $(MECO_FLOW)/8_gds.log 2>&1 || (tail -20 $(MECO_FLOW)/8_gds.log; exit 1)
	mv $@.tmp $@
	tail -1 $(MECO_FLOW)/8_gds.log

# Equivalence of the synthesized and routed netlists with the patched RTL, as for the write-upgrade revision
MECO_EQ_DIR = $(realpath $(MECO_DIR))/eqcheck

meco-equivalence: meco-eqcheck-synth meco-eqcheck-layout
meco-equivalence-synth: meco-eqcheck-synth
meco-equivalence-layout: meco-eqcheck-layout

meco-eqcheck-synth: $(MECO_FLOW)/1_synth.v
	rm -rf $(MECO_EQ_DIR)/synth && mkdir -p $(MECO_EQ_DIR)/synth/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(EQ_BOXES) -o $(MECO_EQ_DIR)/synth/in/ref.v $(MECO_RTL_FILES) \
	    > $(MECO_EQ_DIR)/synth/ref.log 2>&1
	cp $(MECO_FLOW)/1_synth.v $(MECO_EQ_DIR)/synth/in/net.v
	cp -r $(MECO_FLOW)/synth/stages $(MECO_EQ_DIR)/synth/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(EQ_LIB_LIST)]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['core_clk', 'apb_clk']" "control_rule: off" \
	    "hints: ['in/stages']" "budget_wall_s: 1200" "threads: 8" "report_json: report.json" > $(MECO_EQ_DIR)/synth/job.yaml
	cd $(MECO_EQ_DIR)/synth && eqcheck --config job.yaml > eqcheck.log 2>&1 || (tail -20 eqcheck.log; exit 1)
	tail -3 $(MECO_EQ_DIR)/synth/eqcheck.log

# The routed netlist's point edits against the patched RTL, with scan_en held at 0 and the scan outputs off both.
# The spare flops that the stage took are named after the RTL registers that they hold, in the check's copy
# only, since the check pairs renamed registers by their behaviour and found no pairing for them.
# Arguments: the check's folder, the netlist and the stage's register list
define meco_eqcheck
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(EQ_BOXES) --remove-port scan_out -o $(1)/in/ref.v \
	    $(MECO_RTL_FILES) > $(1)/ref.log 2>&1
	perl -0777 -pe 's/^module $(TOP) \(([^;]*)\);/"module $(TOP) (" . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$1)) . ");"/me; s/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/m' \
	    $(2) > $(1)/in/net.v
	test -s $(3)
	while read spare register; do \
	    grep -q "^ SDF[^ ]* $$spare " $(1)/in/net.v || { echo "meco-eqcheck: no flop $$spare"; exit 1; }; \
	    sed -i "s/^\( SDF[^ ]*\) $$spare /\1 \\\\$$register /" $(1)/in/net.v; \
	done < $(3)
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(EQ_LIB_LIST)]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['core_clk', 'apb_clk']" "control_rule: off" \
	    "constants: {scan_en: 0}" "budget_wall_s: 1800" "threads: 8" "report_json: report.json" > $(1)/job.yaml
endef

meco-eqcheck-layout: $(MECO_FLOW)/8_meco.v $(MECO_SRC)/applied
	$(call meco_eqcheck,$(MECO_EQ_DIR)/layout,$(MECO_FLOW)/8_meco.v,$(MECO_FLOW)/8_meco_registers.txt)
	cd $(MECO_EQ_DIR)/layout && eqcheck --config job.yaml > eqcheck.log 2>&1 || (tail -20 eqcheck.log; exit 1)
	tail -3 $(MECO_EQ_DIR)/layout/eqcheck.log

# The stage must stop on an edit that no spare serves and on an unparsed line, and the equivalence check must
# fail on edits that invert the join_hold gate's input, each in a folder of its own
MECO_BAD := $(MECO_DIR)/bad
.PHONY: meco-edits-bad
# The folder is made ahead of the recipe, which takes its real path for the checker
$(MECO_BAD):
	mkdir -p $@
meco-edits-bad: $(ECO_FLOW)/7_eco.odb flow/meco.tcl $(MECO_SRC)/applied $(wildcard tests/cases/meco_edits/*.txt) | $(MECO_BAD)
	for case in no_spare unparsed join_inverted; do \
	    rm -rf $(MECO_BAD)/$$case && mkdir -p $(MECO_BAD)/$$case; \
	    FLOW_BUILD=$(FLOW_DIR) ECO_BUILD=$(ECO_FLOW) MECO_BUILD=$(MECO_BAD)/$$case MECO_EDITS=tests/cases/meco_edits/$$case.txt \
	        laypnr -exit flow/meco.tcl > $(MECO_BAD)/$$case/edit.log 2>&1; echo $$? > $(MECO_BAD)/$$case/rc; \
	done
	! grep -qx 0 $(MECO_BAD)/no_spare/rc && grep "no free NAND2x1 spare for edit upper_zero" $(MECO_BAD)/no_spare/edit.log
	! grep -qx 0 $(MECO_BAD)/unparsed/rc && grep "unparsed edit line: rewire _55739_ B" $(MECO_BAD)/unparsed/edit.log
	grep -qx 0 $(MECO_BAD)/join_inverted/rc
	$(call meco_eqcheck,$(realpath $(MECO_BAD))/join_inverted/eqcheck,$(MECO_BAD)/join_inverted/8_meco_patched.v,$(MECO_BAD)/join_inverted/8_meco_registers.txt)
	! { cd $(MECO_BAD)/join_inverted/eqcheck && eqcheck --config job.yaml > eqcheck.log 2>&1; }
	grep -h "Verdict" $(MECO_BAD)/join_inverted/eqcheck/eqcheck.log
	@echo "meco-edits-bad: the stage stops on both bad edit lists and the check fails on the inverted gate, as they must"

# Own checks on the metal-only layout: the shift through every chain of its netlist, and the floorplan, Vt and
# scan targets
.PHONY: meco-checks meco-check-scan meco-check-floorplan meco-loop-slack
meco-checks: meco-check-scan meco-check-floorplan

meco-check-scan: $(MECO_FLOW)/8_meco.def $(SCAN_DIR)/cells.v scripts/scan_chains.tcl scripts/scan_bench.py
	$(call scan_run,$(MECO_FLOW)/8_meco.def,$(MECO_FLOW)/8_meco.v,$(MECO_DIR)/scan)
	grep -q "^scan: PASS" $(MECO_DIR)/scan/sim.log

meco-check-floorplan: $(MECO_FLOW)/8_meco.def
	$(FLOW_ENV) CHECK_DEF=$(MECO_FLOW)/8_meco.def openroad -exit -no_init scripts/check_floorplan.tcl

# Setup slack of the table loop after the change, and the slack of every path through a new net
meco-loop-slack: $(MECO_FLOW)/8_meco.def scripts/loop_slack.tcl
	rm -f $(MECO_FLOW)/loop_slack.rpt $(MECO_FLOW)/loop_paths.rpt
	$(MECO_ENV) LOOP_STAGE=meco laypnr -exit scripts/loop_slack.tcl > $(MECO_FLOW)/loop_slack.log 2>&1 \
	    || (tail -20 $(MECO_FLOW)/loop_slack.log; exit 1)
	grep "^loop:" $(MECO_FLOW)/loop_slack.log

# Sign-off's early check of the metal-only revision at both grades, on its synthesized netlist as for the ECO
.PHONY: meco-early
meco-early: $(MECO_FLOW)/1_synth.v
	signoff run signoff/fbs_meco.toml --early $(MECO_FLOW)/1_synth.v --out $(MECO_FLOW)/early > $(MECO_FLOW)/early.log 2>&1 & first=$$!; \
	signoff run signoff/fbs_meco_1g.toml --early $(MECO_FLOW)/1_synth.v --out $(MECO_FLOW)/early_1g > $(MECO_FLOW)/early_1g.log 2>&1 & second=$$!; \
	status=0; wait $$first || status=1; wait $$second || status=1; \
	cat $(MECO_FLOW)/early.log $(MECO_FLOW)/early_1g.log; \
	exit $$status

# Slack of every endpoint behind a net of the change, before and after, at the period of CORE_PERIOD_PS
.PHONY: meco-paths
meco-paths: $(MECO_FLOW)/8_meco.def scripts/meco_paths.tcl
	for stage in meco eco; do \
	    $(MECO_ENV) MECO_PATHS_STAGE=$$stage MECO_PATHS_OUT=$(MECO_FLOW)/new_paths_$(or $(CORE_PERIOD_PS),1000).txt \
	        laypnr -exit scripts/meco_paths.tcl > $(MECO_FLOW)/new_paths_$$stage.log 2>&1 \
	        || { tail -20 $(MECO_FLOW)/new_paths_$$stage.log; exit 1; }; \
	done
	grep -h "^meco-paths:" $(MECO_FLOW)/new_paths_eco.log

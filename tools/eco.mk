# Write-upgrade ECO: synthesis of the patched RTL and the ECO stage on the base's routed database, included by
# the top Makefile after eco/eco.mk and tools/flow.mk

ECO_FLOW := $(ECO_DIR)/flow
ECO_SYNTH_RTL := $(filter-out %/fakeram_256x64.sv %/fakeregfile_128x64.sv,$(ECO_RTL_FILES))
ECO_ENV := FLOW_BUILD=$(FLOW_DIR) ECO_BUILD=$(ECO_FLOW)
# Synthesis effort of the patched RTL: at low effort the new netlist keeps more of the base's nets, so the
# netlist update brings 204 cells instead of 375 and repair far fewer buffers (runs eco-06)
ECO_SYNTH_EFFORT := low

.PHONY: eco-synth eco eco-final

$(ECO_FLOW)/1_synth.stamp: $(ECO_SRC)/applied tools/synth.tcl constraints/fbs.sdc flow-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_SYNTH_RTL) tools/synth.tcl constraints/fbs.sdc > $@.new
	@echo "effort $(ECO_SYNTH_EFFORT)" >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Synthesis of the patched RTL with the base's script at the ECO's effort
eco-synth: $(ECO_FLOW)/1_synth.v
$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth.stamp
	rm -rf $(ECO_FLOW)/synth && mkdir -p $(ECO_FLOW)/synth
	SYNTH_EFFORT=$(ECO_SYNTH_EFFORT) gatesyn tools/synth.tcl $(TOP) $(ECO_FLOW)/synth/netlist.v $(ECO_FLOW)/synth/stages $(ECO_FLOW)/synth \
	    constraints/fbs.sdc $(ECO_SYNTH_RTL) > $(ECO_FLOW)/1_synth.log 2>&1 || (tail -20 $(ECO_FLOW)/1_synth.log; exit 1)
	mv $(ECO_FLOW)/synth/netlist.v $@
	head -4 $(ECO_FLOW)/synth/cells.rpt | tail -1

# The base's chains, traced in its routed DEF, and the patched netlist with the base's scan
$(ECO_FLOW)/base_chains/chains.txt: $(FLOW_DIR)/6_final.def scripts/scan_chains.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	$(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/6_final.def SCAN_DIR=$(@D) openroad -exit -no_init scripts/scan_chains.tcl \
	    > $(@D)/chains.log 2>&1 || (tail -20 $(@D)/chains.log; exit 1)

$(ECO_FLOW)/eco_netlist.v: $(ECO_FLOW)/1_synth.v $(FLOW_DIR)/6_final.v $(ECO_FLOW)/base_chains/chains.txt scripts/eco_scan_netlist.py
	python3 scripts/eco_scan_netlist.py $(ECO_FLOW)/1_synth.v $(FLOW_DIR)/6_final.v $(ECO_FLOW)/base_chains/chains.txt $@.tmp
	mv $@.tmp $@

# The ECO stage on the base's routed database, and its GDS
eco: $(ECO_FLOW)/7_eco.def $(ECO_FLOW)/7_eco.gds
$(ECO_FLOW)/7_eco.stamp: $(FLOW_DIR)/6_final.odb $(ECO_FLOW)/eco_netlist.v $(ECO_FLOW)/base_chains/chains.txt constraints/fbs.sdc \
                         flow/read.tcl flow/checks.tcl flow/report.tcl flow/eco.tcl tools/eco_netlist.tcl flow-force
	$(call stamp)
$(ECO_FLOW)/7_eco.def $(ECO_FLOW)/7_eco.odb &: $(ECO_FLOW)/7_eco.stamp
	$(ECO_ENV) ECO_NETLIST=$(ECO_FLOW)/eco_netlist.v ECO_CHAINS=$(ECO_FLOW)/base_chains/chains.txt ECO_NETLIST_HOOK=tools/eco_netlist.tcl \
	    laypnr -exit flow/eco.tcl > $(ECO_FLOW)/7_eco.log 2>&1 || (tail -30 $(ECO_FLOW)/7_eco.log; exit 1)
	grep -h "^eco: .* cells added, .* removed, " $(ECO_FLOW)/7_eco.log
	cat $(ECO_FLOW)/7_eco_wns.rpt
$(ECO_FLOW)/7_eco.gds: $(ECO_FLOW)/7_eco.def flow/stream.py
	$(PYTHON) flow/stream.py $(ECO_FLOW)/7_eco.def $@.tmp $(PLATFORM)/KLayout/asap7.lyt 'fakeram_256x64|fakeregfile_128x64' \
	    $(STREAM_LEFS) $(STREAM_GDS) > $(ECO_FLOW)/7_gds.log 2>&1 || (tail -20 $(ECO_FLOW)/7_gds.log; exit 1)
	mv $@.tmp $@
	tail -1 $(ECO_FLOW)/7_gds.log

# Equivalence of the ECO's synthesized and routed netlists with the patched RTL
# The routed netlist has scan, so scan_en is held at 0 and the scan outputs, which the RTL ties low, are taken
# off both designs, as for the base's placed netlist.
ECO_EQ_DIR = $(realpath $(ECO_DIR))/eqcheck

.PHONY: eco-equivalence eco-eqcheck-synth eco-eqcheck-layout

eco-equivalence: eco-eqcheck-synth eco-eqcheck-layout

eco-eqcheck-synth: $(ECO_FLOW)/1_synth.v
	rm -rf $(ECO_EQ_DIR)/synth && mkdir -p $(ECO_EQ_DIR)/synth/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(EQ_BOXES) -o $(ECO_EQ_DIR)/synth/in/ref.v $(ECO_RTL_FILES) \
	    > $(ECO_EQ_DIR)/synth/ref.log 2>&1
	cp $(ECO_FLOW)/1_synth.v $(ECO_EQ_DIR)/synth/in/net.v
	cp -r $(ECO_FLOW)/synth/stages $(ECO_EQ_DIR)/synth/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(EQ_LIB_LIST)]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['core_clk', 'apb_clk']" "control_rule: off" \
	    "hints: ['in/stages']" "budget_wall_s: 1200" "threads: 8" "report_json: report.json" > $(ECO_EQ_DIR)/synth/job.yaml
	cd $(ECO_EQ_DIR)/synth && eqcheck --config job.yaml > eqcheck.log 2>&1 || (tail -20 eqcheck.log; exit 1)
	tail -3 $(ECO_EQ_DIR)/synth/eqcheck.log

eco-eqcheck-layout: $(ECO_FLOW)/7_eco.def
	rm -rf $(ECO_EQ_DIR)/layout && mkdir -p $(ECO_EQ_DIR)/layout/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(EQ_BOXES) --remove-port scan_out -o $(ECO_EQ_DIR)/layout/in/ref.v \
	    $(ECO_RTL_FILES) > $(ECO_EQ_DIR)/layout/ref.log 2>&1
	perl -0777 -pe 's/^module $(TOP) \(([^;]*)\);/"module $(TOP) (" . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$1)) . ");"/me; s/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/m' \
	    $(ECO_FLOW)/7_eco.v > $(ECO_EQ_DIR)/layout/in/net.v
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(EQ_LIB_LIST)]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['core_clk', 'apb_clk']" "control_rule: off" \
	    "constants: {scan_en: 0}" "budget_wall_s: 1800" "threads: 8" "report_json: report.json" > $(ECO_EQ_DIR)/layout/job.yaml
	cd $(ECO_EQ_DIR)/layout && eqcheck --config job.yaml > eqcheck.log 2>&1 || (tail -20 eqcheck.log; exit 1)
	tail -3 $(ECO_EQ_DIR)/layout/eqcheck.log

# The own checks on the ECO revision: the shift through every chain of the ECO netlist, the floorplan, Vt and
# scan targets on the ECO layout, and the four-state reset run of the patched RTL
.PHONY: eco-checks eco-check-scan eco-check-floorplan eco-check-reset-x

eco-checks: eco-check-scan eco-check-floorplan eco-check-reset-x

eco-check-scan: $(ECO_FLOW)/7_eco.def $(SCAN_DIR)/cells.v scripts/scan_chains.tcl scripts/scan_bench.py
	$(call scan_run,$(ECO_FLOW)/7_eco.def,$(ECO_FLOW)/7_eco.v,$(ECO_DIR)/scan)
	grep -q "^scan: PASS" $(ECO_DIR)/scan/sim.log

eco-check-floorplan: $(ECO_FLOW)/7_eco.def
	$(FLOW_ENV) CHECK_DEF=$(ECO_FLOW)/7_eco.def openroad -exit -no_init scripts/check_floorplan.tcl

eco-check-reset-x: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory check-reset-x RTL_FILES="$(ECO_RTL_FILES)" RESET_DIR=$(ECO_DIR)/reset_x

# Setup slack of the table loop after the ECO, on its extracted wires
.PHONY: eco-loop-slack
eco-loop-slack: $(ECO_FLOW)/7_eco.def scripts/loop_slack.tcl
	rm -f $(ECO_FLOW)/loop_slack.rpt $(ECO_FLOW)/loop_paths.rpt
	$(ECO_ENV) LOOP_STAGE=eco laypnr -exit scripts/loop_slack.tcl > $(ECO_FLOW)/loop_slack.log 2>&1 \
	    || (tail -20 $(ECO_FLOW)/loop_slack.log; exit 1)
	grep "^loop:" $(ECO_FLOW)/loop_slack.log

# SRAM port duties on the ECO bench's workload run, against the same ceilings as the base
.PHONY: eco-sram-duty
eco-sram-duty: $(ECO_SRC)/applied $(ECO_DESIGN) $(TB_CELLS) $(DUTY_CHECK)
	@mkdir -p $(DUTY_DIR)
	$(call duty_run,$(ECO_SRC)/tb,$(ECO_BENCH_RTL),$(DUTY_DIR)/fbs_eco.log)
	python3 scripts/sram_duty.py $(DUTY_DIR)/fbs_eco.log scripts/sram_duty.tsv

# Sign-off's early check of the ECO revision at both grades, side by side as the base's. CI does not place the
# ECO, which the ECO stage makes on the routed base, so the check reads its synthesized netlist, where no taps
# are judged.
.PHONY: eco-early
eco-early: $(ECO_FLOW)/1_synth.v
	signoff run signoff/fbs_eco.toml --early $(ECO_FLOW)/1_synth.v --out $(ECO_FLOW)/early > $(ECO_FLOW)/early.log 2>&1 & first=$$!; \
	signoff run signoff/fbs_eco_1g.toml --early $(ECO_FLOW)/1_synth.v --out $(ECO_FLOW)/early_1g > $(ECO_FLOW)/early_1g.log 2>&1 & second=$$!; \
	status=0; wait $$first || status=1; wait $$second || status=1; \
	cat $(ECO_FLOW)/early.log $(ECO_FLOW)/early_1g.log; \
	exit $$status

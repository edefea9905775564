# Physical flow of fbs, included by the top Makefile (RTL_FILES, TOP, BUILD)

FLOW_DIR := $(BUILD)/flow
FLOW_VARIANT ?=
# The SRAM masters of the layout, which the read step, the grid, the constraints' derate, the synthesis filter,
# the equivalence black boxes and the stream name: the base's two unless a derivative sets its own.
SRAM_MASTERS ?= fakeram_256x64 fakeregfile_128x64
MACRO_COUNT ?= 11
FLOW_ENV := FLOW_BUILD=$(FLOW_DIR) $(if $(FLOW_VARIANT),FLOW_VARIANT="$(FLOW_VARIANT)") SRAM_MASTERS="$(SRAM_MASTERS)" \
            MACRO_COUNT=$(MACRO_COUNT)
SOURCES_TABLE ?= signoff/fbs.sources.toml
# A derivative's own scripts and settings (flow/NAME/ for each NAME of FLOW_VARIANT) are inputs of every stage.
VARIANT_FILES := $(sort $(foreach variant,$(FLOW_VARIANT),$(wildcard flow/$(variant)/*)))
space := $() $()
SRAM_MODELS := $(addprefix %/,$(addsuffix .sv,$(SRAM_MASTERS)))
SYNTH_RTL := $(filter-out $(SRAM_MODELS),$(RTL_FILES))
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Stage inputs by content
# Each stamp holds the hashes of a stage's inputs and is rewritten only when they change, so that a stage is
# redone for new content and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-force,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

.PHONY: equivalence synth floorplan place cts route final views sources ir ir-bad die-size early check-floorplan check-floorplan-bad check-scan check-scan-bad \
        eqcheck eqcheck-synth eqcheck-place flow-force

$(FLOW_DIR)/1_synth.stamp: $(SYNTH_RTL) tools/synth.tcl constraints/fbs.sdc flow-force
	$(call stamp)
$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v constraints/fbs.sdc flow/read.tcl flow/checks.tcl flow/settings.tcl flow/floorplan.tcl \
                               flow/macros.tcl flow/pins.tcl flow/edge_pins.tcl flow/grid.tcl flow/scan_swap.tcl $(VARIANT_FILES) flow-force
	$(call stamp)
$(FLOW_DIR)/3_place.stamp: $(FLOW_DIR)/2_floorplan.odb constraints/fbs.sdc flow/read.tcl flow/checks.tcl flow/place.tcl \
                           flow/settings.tcl flow/spares.tcl flow/spare_mix.txt flow/scan_stitch.tcl flow/edge_pins.tcl $(VARIANT_FILES) flow-force
	$(call stamp)
$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/3_place.odb constraints/fbs.sdc flow/read.tcl flow/checks.tcl flow/report.tcl flow/cts.tcl flow/settings.tcl $(VARIANT_FILES) flow-force
	$(call stamp)
$(FLOW_DIR)/5_route.stamp: $(FLOW_DIR)/4_cts.odb constraints/fbs.sdc flow/read.tcl flow/checks.tcl flow/report.tcl flow/route.tcl \
                           tools/route_hooks.tcl $(VARIANT_FILES) flow-force
	$(call stamp)
$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/5_route.odb constraints/fbs.sdc flow/read.tcl flow/checks.tcl flow/report.tcl flow/final.tcl $(VARIANT_FILES) flow-force
	$(call stamp)
$(FLOW_DIR)/6_gds.stamp: $(FLOW_DIR)/6_final.def flow/stream.py flow-force
	$(call stamp)
$(FLOW_DIR)/views.stamp: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds constraints/fbs.sdc flow/read.tcl flow/checks.tcl flow/views.tcl \
                         flow/notch_lef.py $(VARIANT_FILES) flow-force
	$(call stamp)
flow-force: ;

# Synthesis
synth: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	rm -rf $(FLOW_DIR)/synth && mkdir -p $(FLOW_DIR)/synth
	SRAM_MASTERS="$(SRAM_MASTERS)" gatesyn tools/synth.tcl $(TOP) $(FLOW_DIR)/synth/netlist.v $(FLOW_DIR)/synth/stages $(FLOW_DIR)/synth \
	    constraints/fbs.sdc $(SYNTH_RTL) > $(FLOW_DIR)/1_synth.log 2>&1 || (tail -20 $(FLOW_DIR)/1_synth.log; exit 1)
	grep -h "FLOW-040" $(FLOW_DIR)/1_synth.log
	mv $(FLOW_DIR)/synth/netlist.v $@

# Floorplan: the L, macros, pins, taps, grid and scan flops
floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	$(FLOW_ENV) laypnr -exit flow/floorplan.tcl > $(FLOW_DIR)/2_floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/2_floorplan.log; exit 1)

# Placement with scan chains, and its picture
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/place.png
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.stamp
	$(FLOW_ENV) laypnr -exit flow/place.tcl > $(FLOW_DIR)/3_place.log 2>&1 || (tail -20 $(FLOW_DIR)/3_place.log; exit 1)
	cat $(FLOW_DIR)/3_place_wns.rpt
$(FLOW_DIR)/place.png: $(FLOW_DIR)/3_place.odb flow/picture.tcl
	$(FLOW_ENV) PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)

# Clock trees and timing repair at the slow and fast corners
cts: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.stamp
	$(FLOW_ENV) laypnr -exit flow/cts.tcl > $(FLOW_DIR)/4_cts.log 2>&1 || (tail -20 $(FLOW_DIR)/4_cts.log; exit 1)
	cat $(FLOW_DIR)/4_cts_wns.rpt

# Global and detailed routing, antennas and fill
route: $(FLOW_DIR)/5_route.odb
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.stamp
	$(FLOW_ENV) ROUTE_HOOKS=tools/route_hooks.tcl laypnr -exit flow/route.tcl > $(FLOW_DIR)/5_route.log 2>&1 || (tail -20 $(FLOW_DIR)/5_route.log; exit 1)
	grep -h "^route:" $(FLOW_DIR)/5_route.log
	cat $(FLOW_DIR)/5_1_grt_wns.rpt

# Final DEF, netlist and parasitics, the GDS and the picture
# The sign-off reads the DEF, since OpenROAD can't read the router's database. The GDS holds the kit's cells
# as instances. The SRAM views have no layout, so their cells stay empty and are black boxes at sign-off.
PLATFORM := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach master,$(SRAM_MASTERS),$(PLATFORM)/lef/$(master).lef)
STREAM_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
PYTHON := $(or $(PYTHON_EXE),python3)

final: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/final.png
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.odb &: $(FLOW_DIR)/6_final.stamp
	$(FLOW_ENV) laypnr -exit flow/final.tcl > $(FLOW_DIR)/6_final.log 2>&1 || (tail -20 $(FLOW_DIR)/6_final.log; exit 1)
	cat $(FLOW_DIR)/6_final_wns.rpt
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_gds.stamp
	$(PYTHON) flow/stream.py $(FLOW_DIR)/6_final.def $@.tmp $(PLATFORM)/KLayout/asap7.lyt '$(subst $(space),|,$(strip $(SRAM_MASTERS)))' \
	    $(STREAM_LEFS) $(STREAM_GDS) > $(FLOW_DIR)/6_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/6_gds.log; exit 1)
	mv $@.tmp $@
	tail -1 $(FLOW_DIR)/6_gds.log
$(FLOW_DIR)/final.png: $(FLOW_DIR)/6_final.def flow/picture.tcl
	$(FLOW_ENV) PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)

# Supply feed points
# The sign-off's feed points are generated from the M9 straps of the floorplan and the bump pitch of the
# settings, and committed. The IR stage fails when they no longer lie on the straps.
sources: $(FLOW_DIR)/2_floorplan.odb
	$(FLOW_ENV) SOURCES_OUT=$(FLOW_DIR)/sources.toml laypnr -exit $(firstword $(wildcard $(foreach variant,$(FLOW_VARIANT),flow/$(variant)/sources.tcl)) flow/sources.tcl) \
	    > $(FLOW_DIR)/sources.log 2>&1 || (tail -20 $(FLOW_DIR)/sources.log; exit 1)
	grep -h "^sources:" $(FLOW_DIR)/sources.log
	cp $(FLOW_DIR)/sources.toml $(SOURCES_TABLE)

# Static IR drop of the routed design at those points
ir: $(FLOW_DIR)/6_final.odb $(SOURCES_TABLE) flow/ir.tcl
	$(FLOW_ENV) SOURCES=$(SOURCES_TABLE) laypnr -exit flow/ir.tcl > $(FLOW_DIR)/ir.log 2>&1 || (tail -20 $(FLOW_DIR)/ir.log; exit 1)
	cat $(FLOW_DIR)/ir.rpt

# The IR stage must stop on feed points that miss the straps of their net.
ir-bad: $(FLOW_DIR)/6_final.odb flow/ir.tcl
	! $(FLOW_ENV) SOURCES=tests/cases/ir/shifted_sources.toml laypnr -exit flow/ir.tcl > $(FLOW_DIR)/ir_bad.log 2>&1
	grep "ir: .* points lie on no M9 strap" $(FLOW_DIR)/ir_bad.log

# Die for the specification's utilization, from the synthesized netlist and the placement
die-size: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/3_place.odb flow/die_size.tcl
	for stage in 2_floorplan 3_place; do \
	    $(FLOW_ENV) DIE_SIZE_FROM=$$stage laypnr -exit flow/die_size.tcl > $(FLOW_DIR)/die_size_$$stage.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/die_size_$$stage.log; exit 1; }; \
	    grep -h "^die-size:" $(FLOW_DIR)/die_size_$$stage.log; \
	done

# Hand-off views
# Each corner's Liberty and parasitics come from a session of its own, from the functional constraints without
# the input drivers, which a timing model would otherwise count into every arc.
VIEWS := $(FLOW_DIR)/views
views: $(VIEWS)/fbs.lef
$(VIEWS)/fbs.lef: $(FLOW_DIR)/views.stamp
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' constraints/fbs.sdc > $(VIEWS)/fbs_views.sdc
	for corner in SS TT FF; do \
	    $(FLOW_ENV) SIGNOFF_MODE=func VIEW_CORNER=$$corner laypnr -exit flow/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS)/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/notch_lef.py $(VIEWS)/fbs_abstract.lef $(FLOW_DIR)/6_final.def > $@
	cp $(FLOW_DIR)/6_final.gds $(VIEWS)/fbs.gds
	ls $(VIEWS)

# Scan shift on the final netlist
# The chains are traced in the routed DEF and shifted in the simulator with the kit's cell models: run-time
# copies of its RVT models, renamed for each Vt, with the timing checks taken out and the delayed inputs, which
# only a timing simulator drives, tied to the pins. Flops get 10 ps from clock to output, so that a zero-delay clock
# tree cannot race the data that they shift.
SCAN_DIR := $(FLOW_DIR)/scan
KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_SOURCES := $(SCAN_DIR)/cells.v $(filter $(SRAM_MODELS),$(RTL_FILES))

$(SCAN_DIR)/cells.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	awk '/^primitive/ { name = $$2; keep = !(name in seen); seen[name] = 1 } keep && /^primitive/,/^endprimitive/ { if (keep) print }' \
	    $(KIT_MODELS) > $@.tmp
	for vt in L SL; do \
	    awk '/^primitive/,/^endprimitive/ { next } { print }' $(KIT_MODELS) \
	        | sed -e "s/_ASAP7_75t_R/_ASAP7_75t_$$vt/g" -e '/specify/,/endspecify/d' \
	              -e 's/^\(\s*\)buf (\(Q\|QN\), /\1buf #0.01 (\2, /' \
	        | perl -pe '$$tied = 0 if /^module/; if (!$$tied && /^\s*wire delayed_/) { s/delayed_(\w+)/delayed_$$1 = $$1/g; $$tied = 1 }' \
	        >> $@.tmp; \
	done
	mv $@.tmp $@

# One shift run: DEF, netlist, output folder and an optional bad-case edit of the chain record
scan_run = rm -rf $(3) && mkdir -p $(3) && \
	$(FLOW_ENV) CHECK_DEF=$(1) SCAN_DIR=$(3) openroad -exit -no_init scripts/scan_chains.tcl > $(3)/chains.log 2>&1 && \
	grep -h "^scan:" $(3)/chains.log && \
	python3 scripts/scan_bench.py $(3)/chains.txt $(3)/ports.txt $(3)/scan_tb.sv $(4) && \
	poppy sim -nospecify --top scan_tb --threads 8 $(SCAN_SOURCES) $(2) $(3)/scan_tb.sv > $(3)/sim.log 2>&1; \
	grep -h "^scan:" $(3)/sim.log

check-scan: $(FLOW_DIR)/6_final.def $(SCAN_DIR)/cells.v scripts/scan_chains.tcl scripts/scan_bench.py
	$(call scan_run,$(FLOW_DIR)/6_final.def,$(FLOW_DIR)/6_final.v,$(SCAN_DIR)/good)
	grep -q "^scan: PASS" $(SCAN_DIR)/good/sim.log

# The check must fail on a chain whose record has two flops swapped, and on a chain cut in the layout.
check-scan-bad: $(FLOW_DIR)/6_final.def $(SCAN_DIR)/cells.v scripts/scan_chains.tcl scripts/scan_bench.py
	-$(call scan_run,$(FLOW_DIR)/6_final.def,$(FLOW_DIR)/6_final.v,$(SCAN_DIR)/swapped,tests/cases/scan/swapped_flops.txt)
	! grep -q "^scan: PASS" $(SCAN_DIR)/swapped/sim.log
	grep -q "^scan: chain 2 flop 10 " $(SCAN_DIR)/swapped/sim.log
	mkdir -p $(SCAN_DIR)/cut
	$(FLOW_ENV) CUT_DEF_IN=$(FLOW_DIR)/6_final.def CUT_DEF_OUT=$(SCAN_DIR)/cut/cut.def \
	    openroad -exit -no_init tests/cases/scan/cut_chain.tcl > $(SCAN_DIR)/cut/edit.log 2>&1
	! $(FLOW_ENV) CHECK_DEF=$(SCAN_DIR)/cut/cut.def SCAN_DIR=$(SCAN_DIR)/cut openroad -exit -no_init scripts/scan_chains.tcl \
	    > $(SCAN_DIR)/cut/chains.log 2>&1
	grep "scan: chain 3 " $(SCAN_DIR)/cut/chains.log

# Sign-off's early check on the placed DEF, at both grades of the base, side by side; both run to the end,
# their outputs follow one another, and either failing fails
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/fbs.toml --early $(FLOW_DIR)/3_place.def --out $(FLOW_DIR)/early > $(FLOW_DIR)/early.log 2>&1 & first=$$!; \
	signoff run signoff/fbs_1g.toml --early $(FLOW_DIR)/3_place.def --out $(FLOW_DIR)/early_1g > $(FLOW_DIR)/early_1g.log 2>&1 & second=$$!; \
	status=0; wait $$first || status=1; wait $$second || status=1; \
	cat $(FLOW_DIR)/early.log $(FLOW_DIR)/early_1g.log; \
	exit $$status

# Floorplan and scan targets on the placed design. On a bad floorplan, the same check and the flow's
# stopping checks must fail.
check-floorplan: $(FLOW_DIR)/3_place.odb
	$(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/3_place.def openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-bad:
	@for case in tests/cases/floorplan/*.def; do \
	    if $(FLOW_ENV) CHECK_DEF=$$case openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_DIR)/check_bad.log 2>&1; then \
	        echo "check_floorplan passed the bad floorplan $$case"; exit 1; \
	    fi; \
	    for name in $$(cat $${case%.def}.expect); do \
	        grep "^FAIL $$name:" $(FLOW_DIR)/check_bad.log || { echo "check_floorplan missed $$name in $$case"; exit 1; }; \
	    done; \
	done
	$(FLOW_ENV) laypnr -exit tests/cases/floorplan/flow_checks.tcl > $(FLOW_DIR)/flow_checks.log 2>&1 || \
	    { grep "let these" $(FLOW_DIR)/flow_checks.log; exit 1; }
	grep "^STOPPED" $(FLOW_DIR)/flow_checks.log

# Equivalence of the synthesized and placed netlists with the RTL
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real build folder
# with its inputs one folder below. The placed netlist has scan: scan_en is held at 0 and the scan outputs,
# which the RTL ties low, are taken off both designs.
EQ_DIR = $(realpath $(FLOW_DIR))/eqcheck
EQ_LIBS = $(sort $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
EQ_BOXES = $(addprefix --blackbox ,$(SRAM_MASTERS))
EQ_LIB_LIST = $(shell printf "'%s', " $(EQ_LIBS) | sed 's/, $$//')

# Equivalence of both netlists with the RTL, under the name the top Makefile uses
equivalence: eqcheck

eqcheck: eqcheck-synth eqcheck-place

eqcheck-synth: $(FLOW_DIR)/1_synth.v
	rm -rf $(EQ_DIR)/synth && mkdir -p $(EQ_DIR)/synth/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(EQ_BOXES) -o $(EQ_DIR)/synth/in/ref.v $(RTL_FILES) > $(EQ_DIR)/synth/ref.log 2>&1
	cp $(FLOW_DIR)/1_synth.v $(EQ_DIR)/synth/in/net.v
	cp -r $(FLOW_DIR)/synth/stages $(EQ_DIR)/synth/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(EQ_LIB_LIST)]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['core_clk', 'apb_clk']" "control_rule: off" \
	    "hints: ['in/stages']" "budget_wall_s: 1200" "threads: 8" "report_json: report.json" > $(EQ_DIR)/synth/job.yaml
	cd $(EQ_DIR)/synth && eqcheck --config job.yaml > eqcheck.log 2>&1 || (tail -20 eqcheck.log; exit 1)
	tail -3 $(EQ_DIR)/synth/eqcheck.log

eqcheck-place: $(FLOW_DIR)/3_place.odb
	rm -rf $(EQ_DIR)/place && mkdir -p $(EQ_DIR)/place/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(EQ_BOXES) --remove-port scan_out -o $(EQ_DIR)/place/in/ref.v $(RTL_FILES) > $(EQ_DIR)/place/ref.log 2>&1
	perl -0777 -pe 's/^module $(TOP) \(([^;]*)\);/"module $(TOP) (" . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$1)) . ");"/me; s/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/m' \
	    $(FLOW_DIR)/3_place.v > $(EQ_DIR)/place/in/net.v
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(EQ_LIB_LIST)]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['core_clk', 'apb_clk']" "control_rule: off" \
	    "constants: {scan_en: 0}" "budget_wall_s: 1800" "threads: 8" "report_json: report.json" > $(EQ_DIR)/place/job.yaml
	cd $(EQ_DIR)/place && eqcheck --config job.yaml > eqcheck.log 2>&1 || (tail -20 eqcheck.log; exit 1)
	tail -3 $(EQ_DIR)/place/eqcheck.log

# Cell counts by unit
# The flat netlist keeps only register names, so each unit is synthesized alone with the block's libraries,
# cells left out and register policy, its clk at the core period and apb_clk at 10 ns. Unit ports carry no
# delays, so the logic at them is built for area, and the top's synchronizers and glue belong to no unit.
UNITS := fbs_fi fbs_fb fbs_sd fbs_pt fbs_ms fbs_rp fbs_cfg
UNIT_DIR ?= $(BUILD)/units
UNIT_LOGS := $(foreach unit,$(UNITS),$(UNIT_DIR)/$(unit)/synth.log)

.PHONY: unit-counts
unit-counts:
	$(MAKE) --no-print-directory -j 4 $(UNIT_LOGS)
	test -f $(FLOW_DIR)/synth/cells.rpt -a -f $(FLOW_DIR)/1_synth.log
	@for unit in $(UNITS); do \
	    macros=$$(awk '/fakeram_|fakeregfile_/ { count += $$1 } END { print count + 0 }' $(UNIT_DIR)/$$unit/cells.rpt); \
	    grep -h "\[FLOW-040\]" $(UNIT_DIR)/$$unit/synth.log | sed "s/^/$$unit $$macros /"; \
	done | awk '{ total += $$5; total_macros += $$2; total_flops += $$7; \
	              printf "unit-counts: %-8s %6d cells, %2d macros, %5d flops\n", $$1, $$5, $$2, $$7 } \
	            END { printf "unit-counts: %-8s %6d cells, %2d macros, %5d flops\n", "sum", total, total_macros, total_flops }'
	@awk '/ cells$$/ && !cells { cells = $$1 } /fakeram_|fakeregfile_/ { macros += $$1 } /\[FLOW-040\]/ { flops = $$5 } \
	      END { printf "unit-counts: %-8s %6d cells, %2d macros, %5d flops, whole block\n", "fbs", cells, macros, flops }' \
	    $(FLOW_DIR)/synth/cells.rpt $(FLOW_DIR)/1_synth.log

$(UNIT_DIR)/%/synth.log: $(SYNTH_RTL) tools/synth.tcl
	rm -rf $(@D) && mkdir -p $(@D)/stages
	printf '%s\n' "create_clock -name core_clk -period 1250 [get_ports clk]" \
	    "if {[llength [get_ports -quiet apb_clk]] > 0} { create_clock -name apb_clk -period 10000 [get_ports apb_clk] }" \
	    "set_clock_uncertainty -setup 30 [all_clocks]" "set_timing_derate -early 0.95" "set_timing_derate -late 1.05" > $(@D)/unit.sdc
	FLOW_THREADS=2 gatesyn tools/synth.tcl $* $(@D)/netlist.v $(@D)/stages $(@D) $(@D)/unit.sdc $(SYNTH_RTL) > $@.tmp 2>&1 \
	    || (tail -20 $@.tmp; exit 1)
	grep -q "\[FLOW-040\]" $@.tmp
	mv $@.tmp $@

# Pictures of the documents (generated, committed)
# The README shows the routed block and the floorplan document the placement with each unit's registers. Both
# need the GUI's labels and highlights, which an offscreen GUI session draws.
PICTURE_DIR ?= $(BUILD)/pictures
DOC_PICTURE = mkdir -p doc/images $(PICTURE_DIR) && \
	$(FLOW_ENV) PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=800 $(3) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_init flow/picture.tcl > $(PICTURE_DIR)/$(basename $(notdir $(2))).log 2>&1 \
	    || (tail -20 $(PICTURE_DIR)/$(basename $(notdir $(2))).log; exit 1)

.PHONY: readme-picture doc-pictures
readme-picture: $(FLOW_DIR)/6_final.def flow/picture.tcl flow/checks.tcl
	$(call DOC_PICTURE,$(FLOW_DIR)/6_final.def,doc/images/fbs_layout.png)

doc-pictures: readme-picture $(FLOW_DIR)/3_place.odb flow/picture.tcl flow/checks.tcl
	$(call DOC_PICTURE,$(FLOW_DIR)/3_place.def,doc/images/fbs_placement.png,PICTURE_UNITS=1)
	$(call DOC_PICTURE,$(FLOW_DIR)/6_final.def,doc/images/fbs_spares.png,PICTURE_SPARES=1)

# Testbench runs, included by the top Makefile (RTL_FILES, BUILD)

TB_DIR ?= tb
TB_BUILD := $(BUILD)/tb
TB_FILES := $(TB_DIR)/fbs_model.sv $(TB_DIR)/fbs_tb.sv
TB_DEPS := $(TB_FILES) $(wildcard $(TB_DIR)/*.svh)
SIM_RTL := $(if $(RTL_FILES),$(RTL_FILES),rtl/fbs_pkg.sv $(filter-out rtl/fbs_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/macros/*.sv))
PERIOD_NS ?= 1.25
TEST ?= workload
SEED ?= 1
PLUSARGS ?=

# The bench's runs, as the sign-off configuration lists them (a colon gives the seed)
BENCH_RUNS ?= workload latency random:1 random:2 random:3 join split limits_table limits_queue reset_core reset_apb merge_order

run_args = +test=$(word 1,$(subst :, ,$(1)))$(if $(word 2,$(subst :, ,$(1))), +seed=$(word 2,$(subst :, ,$(1))))

# The kit's clock gate for simulation: a run-time copy of its RVT model, renamed for each Vt flavour, with the
# timing checks taken out because their delayed inputs are driven only by a timing simulator
KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_CELLS := $(TB_BUILD)/cells.v

$(TB_CELLS): $(KIT_SEQ)
	@mkdir -p $(@D)
	awk '/^primitive altos_latch \(/ { keep = 1 } keep { print } keep && /^endprimitive/ { exit }' $< > $@.tmp
	for vt in L R SL; do \
		awk '/^module ICGx1_ASAP7_75t_R/,/^endmodule/' $< \
			| sed -e "s/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_$$vt/" -e 's/delayed_//g' -e '/specify/,/endspecify/d' >> $@.tmp; \
	done
	mv $@.tmp $@

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SIDEEFFECT \
	--top-module fbs_tb +incdir+$(TB_DIR) -j 4

.PHONY: sim bench bench-bad sim-verilator

# One run in Poppy
sim: $(SIM_RTL) $(TB_DEPS) $(TB_CELLS)
	@mkdir -p $(TB_BUILD)
	poppy sim --top fbs_tb --seed $(SEED) --threads 1 +incdir+$(TB_DIR) $(SIM_RTL) $(TB_CELLS) $(TB_FILES) \
		+test=$(TEST) +seed=$(SEED) $(PLUSARGS) +period_ns=$(PERIOD_NS) > $(TB_BUILD)/poppy-$(TEST)-$(SEED).log 2>&1 || true
	@grep -E '^(FIGURE|BENCH)' $(TB_BUILD)/poppy-$(TEST)-$(SEED).log | tail -8
	@grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/poppy-$(TEST)-$(SEED).log | tail -1 | grep -qx 'BENCH PASS'

# Every run in Verilator, as the sign-off builds and runs them
$(TB_BUILD)/obj/Vfbs_tb: $(SIM_RTL) $(TB_DEPS) $(TB_CELLS)
	@mkdir -p $(TB_BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(TB_BUILD)/obj $(TB_FILES) $(SIM_RTL) $(TB_CELLS) > $(TB_BUILD)/verilator.log 2>&1 \
		|| (tail -30 $(TB_BUILD)/verilator.log; exit 1)

sim-verilator: $(TB_BUILD)/obj/Vfbs_tb
	$(TB_BUILD)/obj/Vfbs_tb +test=$(TEST) +seed=$(SEED) $(PLUSARGS) +period_ns=$(PERIOD_NS) \
		> $(TB_BUILD)/$(TEST)-$(SEED).log 2>&1 || true
	@grep -E 'FIGURE|BENCH' $(TB_BUILD)/$(TEST)-$(SEED).log | tail -8
	@grep -v '^- ' $(TB_BUILD)/$(TEST)-$(SEED).log | tail -1 | grep -qx 'BENCH PASS'

bench: $(TB_BUILD)/obj/Vfbs_tb
	@failed=0; \
	total=0; \
	for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | tr ':' '-'); \
		args="+test=$${run%%:*}"; \
		case $$run in *:*) args="$$args +seed=$${run##*:}";; esac; \
		start=$$(date +%s.%N); \
		$(TB_BUILD)/obj/Vfbs_tb $$args +period_ns=$(PERIOD_NS) > $(TB_BUILD)/$$name.log 2>&1; \
		stop=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $(TB_BUILD)/$$name.log | tail -1); \
		total=$$(echo "$$total + $$stop - $$start" | bc); \
		printf '%-14s %6.2f s  %s\n' $$name $$(echo "$$stop - $$start" | bc) "$$last"; \
		grep '^FIGURE' $(TB_BUILD)/$$name.log | sed 's/^/               /'; \
		[ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	printf '%-14s %6.2f s\n' total $$total; \
	exit $$failed

# The bench must fail on a design that never opens its ports, on one that loses an engine in a replay, on a
# sort array whose merge compare misreads the stored access type at ranks 0, 19 and 37, where the merge order
# run must report each of the three ranks, and on a retry buffer that passes an end of batch to the entry
# leaving its first slot as well as to the one staying (tests/cases/mutants/batch_end_to_t0.patch), where the
# limits table run must fail in that case
BAD_DIR := $(TB_BUILD)/bad
BAD_MERGE_SED := tests/cases/bench/merge_compare_weak.sed
BAD_BATCH_END := tests/cases/mutants/batch_end_to_t0.patch
BAD_BATCH_END_CASE := end of batch passed while the first slot leaves

bench-bad: $(SIM_RTL) $(TB_DEPS) $(TB_CELLS) tests/cases/bench/fbs_closed.sv tests/cases/bench/fbs_lost_engine.sv $(BAD_MERGE_SED) \
		$(BAD_BATCH_END)
	@mkdir -p $(BAD_DIR)
	verilator $(VERILATOR_FLAGS) -Mdir $(BAD_DIR)/closed $(TB_FILES) $(filter %/fbs_pkg.sv,$(SIM_RTL)) tests/cases/bench/fbs_closed.sv \
		> $(BAD_DIR)/closed-build.log 2>&1
	sed 's/^module fbs\b/module fbs_original/' $(filter %/fbs.sv,$(SIM_RTL)) > $(BAD_DIR)/fbs_original.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BAD_DIR)/lost $(TB_FILES) $(filter-out %/fbs.sv,$(SIM_RTL)) $(TB_CELLS) \
		$(BAD_DIR)/fbs_original.sv tests/cases/bench/fbs_lost_engine.sv > $(BAD_DIR)/lost-build.log 2>&1
	sed -f $(BAD_MERGE_SED) $(filter %/fbs_sd.sv,$(SIM_RTL)) > $(BAD_DIR)/fbs_sd.sv
	! cmp -s $(filter %/fbs_sd.sv,$(SIM_RTL)) $(BAD_DIR)/fbs_sd.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BAD_DIR)/merge $(TB_FILES) $(filter-out %/fbs_sd.sv,$(SIM_RTL)) $(TB_CELLS) \
		$(BAD_DIR)/fbs_sd.sv > $(BAD_DIR)/merge-build.log 2>&1
	rm -rf $(BAD_DIR)/batch_end_src && mkdir -p $(BAD_DIR)/batch_end_src/rtl
	cp $(filter %/fbs_pt.sv,$(SIM_RTL)) $(BAD_DIR)/batch_end_src/rtl/fbs_pt.sv
	patch -d $(BAD_DIR)/batch_end_src -p1 -s --fuzz=0 -i $(CURDIR)/$(BAD_BATCH_END)
	! cmp -s $(filter %/fbs_pt.sv,$(SIM_RTL)) $(BAD_DIR)/batch_end_src/rtl/fbs_pt.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BAD_DIR)/batch_end $(TB_FILES) $(filter-out %/fbs_pt.sv,$(SIM_RTL)) $(TB_CELLS) \
		$(BAD_DIR)/batch_end_src/rtl/fbs_pt.sv > $(BAD_DIR)/batch_end-build.log 2>&1
	@$(BAD_DIR)/closed/Vfbs_tb +test=latency +period_ns=$(PERIOD_NS) > $(BAD_DIR)/closed.log 2>&1 || true
	@$(BAD_DIR)/lost/Vfbs_tb +test=random +seed=1 +period_ns=$(PERIOD_NS) > $(BAD_DIR)/lost.log 2>&1 || true
	@$(BAD_DIR)/merge/Vfbs_tb +test=merge_order +period_ns=$(PERIOD_NS) > $(BAD_DIR)/merge.log 2>&1 || true
	@$(BAD_DIR)/batch_end/Vfbs_tb +test=limits_table +period_ns=$(PERIOD_NS) > $(BAD_DIR)/batch_end.log 2>&1 || true
	@grep -m3 'BENCH ERROR' $(BAD_DIR)/closed.log $(BAD_DIR)/lost.log $(BAD_DIR)/merge.log $(BAD_DIR)/batch_end.log || true
	@grep -v '^- ' $(BAD_DIR)/closed.log | tail -1 | grep -q '^BENCH FAIL'
	@grep -v '^- ' $(BAD_DIR)/lost.log | tail -1 | grep -q '^BENCH FAIL'
	@grep -v '^- ' $(BAD_DIR)/merge.log | tail -1 | grep -q '^BENCH FAIL'
	@grep -v '^- ' $(BAD_DIR)/batch_end.log | tail -1 | grep -q '^BENCH FAIL' \
		|| { echo "bench-bad: the limits table run passes the end-of-batch mutant"; exit 1; }
	@grep -q '^BENCH ERROR.*: $(BAD_BATCH_END_CASE): ' $(BAD_DIR)/batch_end.log \
		|| { echo "bench-bad: the limits table run reports no error in the case '$(BAD_BATCH_END_CASE)'"; exit 1; }
	@for rank in 0 19 37; do \
		grep -q "^BENCH ERROR.*merge order, [0-9]* pages, rank $$rank, " $(BAD_DIR)/merge.log \
			|| { echo "bench-bad: the merge order run reports no error at rank $$rank"; exit 1; }; \
	done
	@echo "bench fails on the four bad designs, as it must: the merge order run at ranks 0, 19 and 37 and the limits table run" \
		"in the case '$(BAD_BATCH_END_CASE)'"

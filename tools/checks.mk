# Own checks that run the simulator, included by the top Makefile (RTL_FILES, BUILD)

RESET_DIR := $(BUILD)/reset_x
RESET_RTL := $(filter-out rtl/macros/%,$(RTL_FILES))
RESET_MODELS := $(filter rtl/macros/%,$(RTL_FILES))
RESET_BAD_SOURCE := $(filter %/fbs_rp.sv,$(RTL_FILES))

.PHONY: check-reset-x check-reset-x-bad

# Four-state run of the RTL: no control output is unknown after reset
check-reset-x: $(RTL_FILES) scripts/reset_x_tb.sv $(TB_CELLS)
	@mkdir -p $(RESET_DIR)
	poppy sim --top reset_x_tb --seed 1 --threads 1 $(RTL_FILES) $(TB_CELLS) scripts/reset_x_tb.sv > $(RESET_DIR)/good.log 2>&1 || true
	@grep -q "^RESET-X PASS" $(RESET_DIR)/good.log || (grep "RESET-X" $(RESET_DIR)/good.log | head -5; tail -5 $(RESET_DIR)/good.log; exit 1)
	@echo "check-reset-x: no control output unknown after reset"

# The same run on a copy of the RTL whose replay head has lost its reset must fail
check-reset-x-bad: $(RTL_FILES) scripts/reset_x_tb.sv $(TB_CELLS) tests/cases/reset/drop_replay_reset.sed
	@mkdir -p $(RESET_DIR)/bad
	sed -f tests/cases/reset/drop_replay_reset.sed $(RESET_BAD_SOURCE) > $(RESET_DIR)/bad/fbs_rp.sv
	@cmp -s $(RESET_BAD_SOURCE) $(RESET_DIR)/bad/fbs_rp.sv && (echo "the deliberate fault no longer applies to $(RESET_BAD_SOURCE)"; exit 1) || true
	poppy sim --top reset_x_tb --seed 1 --threads 1 $(filter-out $(RESET_BAD_SOURCE),$(RTL_FILES)) $(RESET_DIR)/bad/fbs_rp.sv \
	    $(TB_CELLS) scripts/reset_x_tb.sv > $(RESET_DIR)/bad.log 2>&1 || true
	@if grep -q "^RESET-X PASS" $(RESET_DIR)/bad.log; then echo "check-reset-x passed a design that leaves rp_valid unknown"; exit 1; fi
	@grep -q "^RESET-X FAIL" $(RESET_DIR)/bad.log || (echo "check-reset-x-bad: no failure line"; tail -5 $(RESET_DIR)/bad.log; exit 1)
	@grep -m1 "^RESET-X FAIL" $(RESET_DIR)/bad.log
	@echo "check-reset-x-bad: the check fails on the bad input as it should"

# SRAM port duties on the bench's workload run, against the plan's ceilings (scripts/sram_duty.tsv). The bad
# target runs the tracker's enable mutant, which the ports do not show, and each bad log of tests/cases/duty;
# each must fail for its own reason, the one line that the script prints on stderr.
DUTY_DIR := $(BUILD)/duty
DUTY_CASES := tests/cases/duty
DUTY_CHECK := scripts/sram_duty_tb.sv scripts/sram_duty.py scripts/sram_duty.tsv

# $(1) the bench's folder, $(2) the RTL files, $(3) the log
duty_run = poppy sim --top sram_duty_tb --seed 1 --threads 1 +incdir+$(1) $(2) $(TB_CELLS) $(1)/fbs_model.sv $(1)/fbs_tb.sv \
	scripts/sram_duty_tb.sv +test=workload +period_ns=1.25 > $(3) 2>&1 || true

.PHONY: sram-duty sram-duty-bad

sram-duty: $(RTL_FILES) $(TB_DEPS) $(TB_CELLS) $(DUTY_CHECK)
	@mkdir -p $(DUTY_DIR)
	$(call duty_run,tb,$(RTL_FILES),$(DUTY_DIR)/fbs.log)
	python3 scripts/sram_duty.py $(DUTY_DIR)/fbs.log scripts/sram_duty.tsv

sram-duty-bad: $(RTL_FILES) $(TB_DEPS) $(TB_CELLS) $(DUTY_CHECK) tests/cases/mutants/tracker_enable.patch $(wildcard $(DUTY_CASES)/*)
	@rm -rf $(DUTY_DIR)/bad && mkdir -p $(DUTY_DIR)/bad && cp -r rtl $(DUTY_DIR)/bad/
	patch -d $(DUTY_DIR)/bad -p1 -s -i $(CURDIR)/tests/cases/mutants/tracker_enable.patch
	$(call duty_run,tb,$(patsubst rtl/%,$(DUTY_DIR)/bad/rtl/%,$(RTL_FILES)),$(DUTY_DIR)/bad/tracker.log)
	@if message=$$(python3 scripts/sram_duty.py $(DUTY_DIR)/bad/tracker.log scripts/sram_duty.tsv 2>&1 >/dev/null); then \
	    echo "sram_duty passed the tracker's enable mutant"; exit 1; \
	fi; \
	case "$$message" in \
	    *"over ceiling: tracker 100.00%"*) echo "tracker_enable.patch: $$message" ;; \
	    *) echo "sram_duty failed the tracker's enable mutant for another reason: $$message"; exit 1 ;; \
	esac
	@python3 scripts/sram_duty.py $(DUTY_CASES)/good.log scripts/sram_duty.tsv > /dev/null || \
	    { echo "sram_duty failed the good case $(DUTY_CASES)/good.log"; exit 1; }
	@grep -v '^#' $(DUTY_CASES)/cases.txt | while read -r file expect; do \
	    if message=$$(python3 scripts/sram_duty.py $(DUTY_CASES)/$$file scripts/sram_duty.tsv 2>&1 >/dev/null); then \
	        echo "sram_duty passed the bad input $$file"; exit 1; \
	    fi; \
	    if [ "$$(printf '%s\n' "$$message" | wc -l)" -ne 1 ]; then \
	        echo "sram_duty gave more than one line on $$file"; exit 1; \
	    fi; \
	    case "$$message" in \
	        *"$$expect"*) echo "$$file: $$message" ;; \
	        *) echo "sram_duty failed $$file for another reason: $$message"; exit 1 ;; \
	    esac; \
	done

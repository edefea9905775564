# Unit check of the register unit's crossings in the simulator, included by the top Makefile (BUILD)
#
# The bench runs fbs_cfg of the base and of the metal-only revision with the late synchronizer model in
# place of rtl/fbs_sync.sv. The bad target runs it on the unmended register unit, which must show errors
# of all three checks, and a status error at a core reset rather than just after a register release.

CDC_DIR := $(BUILD)/cdc
CDC_BENCH := tests/cdc/fbs_sync_late.sv tests/cdc/fbs_cfg_tb.sv
CDC_BAD := tests/cases/cdc/fbs_cfg_unmended.sv
CDC_SEED ?= 1

# $(1) the register unit, $(2) the log
cdc_run = poppy sim --top fbs_cfg_tb --seed $(CDC_SEED) --threads 1 --timescale 1ns/1ps rtl/fbs_pkg.sv $(1) $(CDC_BENCH) \
	+seed=$(CDC_SEED) > $(2) 2>&1 || true

# $(1) the log: its last bench line must be BENCH PASS
cdc_passed = grep -E '^BENCH (ERROR|INFO)' $(1) | head -20; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1)" = "BENCH PASS" ]; then echo "$(1): BENCH PASS"; \
	else echo "$(1): no BENCH PASS"; tail -5 $(1); status=1; fi

.PHONY: cfg-cdc-check cfg-cdc-check-bad

cfg-cdc-check: rtl/fbs_pkg.sv rtl/fbs_cfg.sv $(CDC_BENCH) meco-source
	@mkdir -p $(CDC_DIR)
	$(call cdc_run,rtl/fbs_cfg.sv,$(CDC_DIR)/base.log)
	$(call cdc_run,$(MECO_SRC)/rtl/fbs_cfg.sv,$(CDC_DIR)/meco.log)
	@status=0; \
	$(call cdc_passed,$(CDC_DIR)/base.log); \
	$(call cdc_passed,$(CDC_DIR)/meco.log); \
	exit $$status

cfg-cdc-check-bad: rtl/fbs_pkg.sv $(CDC_BAD) $(CDC_BENCH)
	@mkdir -p $(CDC_DIR)
	$(call cdc_run,$(CDC_BAD),$(CDC_DIR)/bad.log)
	@grep -q '^BENCH FAIL' $(CDC_DIR)/bad.log || { echo "cfg-cdc-check-bad: no BENCH FAIL line"; tail -5 $(CDC_DIR)/bad.log; exit 1; }
	@status=0; \
	for tag in snapshot status counter; do \
	    if grep -q "^BENCH ERROR \[$$tag\]" $(CDC_DIR)/bad.log; then grep -m1 "^BENCH ERROR \[$$tag\]" $(CDC_DIR)/bad.log; \
	    else echo "cfg-cdc-check-bad: no $$tag error on $(CDC_BAD)"; status=1; fi; \
	done; \
	if ! grep '^BENCH ERROR \[status\]' $(CDC_DIR)/bad.log | grep -m1 -v 'after the register release'; then \
	    echo "cfg-cdc-check-bad: no status error away from a register release on $(CDC_BAD)"; status=1; \
	fi; \
	grep '^BENCH INFO errors' $(CDC_DIR)/bad.log; \
	exit $$status
	@echo "cfg-cdc-check-bad: every check fails on the unmended register unit as it should"

# Clock arrivals of a routed design at one corner
BUILD ?= build
CHECK_DEF ?= $(BUILD)/flow/6_final.def
CHECK_SPEF ?= $(BUILD)/flow/6_final.spef
CORNER ?= TT
CLOCK_DIR := $(BUILD)/clock-arrivals
CLOCK_CASES := tests/cases/clock
CLOCK_THREADS := 4

.PHONY: clock-arrivals clock-arrivals-bad

# One run: DEF, SPEF, corner and the log's name without its suffix
clock_arrivals = FLOW_BUILD=$(CLOCK_DIR) FLOW_THREADS=$(CLOCK_THREADS) CHECK_DEF=$(1) CHECK_SPEF=$(2) CORNER=$(3) \
	openroad -exit -no_init scripts/clock_arrivals.tcl > $(4).log 2>&1

clock-arrivals:
	@mkdir -p $(CLOCK_DIR)
	@$(call clock_arrivals,$(CHECK_DEF),$(CHECK_SPEF),$(CORNER),$(CLOCK_DIR)/$(CORNER)); status=$$?; \
	grep "^clock-arrivals:" $(CLOCK_DIR)/$(CORNER).log > $(CLOCK_DIR)/$(CORNER).txt; \
	cat $(CLOCK_DIR)/$(CORNER).txt; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(CLOCK_DIR)/$(CORNER).txt)" != "clock-arrivals: PASS" ]; then \
	    tail -3 $(CLOCK_DIR)/$(CORNER).log; echo "clock-arrivals: no pass at $(CORNER), see $(CLOCK_DIR)/$(CORNER).log"; exit 1; \
	fi

# A bad input must fail with exactly one failure line, which must hold the expected reason.
clock_bad = $(call clock_arrivals,$(2),$(3),$(CORNER),$(CLOCK_DIR)/bad/$(1)) && \
	{ echo "clock-arrivals passed the bad input $(1)"; exit 1; }; \
	grep "^clock-arrivals: FAIL" $(CLOCK_DIR)/bad/$(1).log > $(CLOCK_DIR)/bad/$(1).txt; \
	if [ "$$(wc -l < $(CLOCK_DIR)/bad/$(1).txt)" -ne 1 ] || ! grep -qF "$(4)" $(CLOCK_DIR)/bad/$(1).txt; then \
	    tail -3 $(CLOCK_DIR)/bad/$(1).log; echo "clock-arrivals failed $(1) for another reason"; exit 1; \
	fi; \
	echo "$(1): $$(cat $(CLOCK_DIR)/bad/$(1).txt)"

# Bad inputs are edits of CHECK_DEF: an SRAM clock pin moved from its gate to a free-running net, and a register
# gate left with no register. A missing SPEF must fail too.
clock_edit = FLOW_BUILD=$(CLOCK_DIR)/bad FLOW_THREADS=$(CLOCK_THREADS) CLOCK_DEF_IN=$(CHECK_DEF) CLOCK_DEF_OUT=$(CLOCK_DIR)/bad/$(1).def \
	openroad -exit -no_init $(CLOCK_CASES)/$(1).tcl > $(CLOCK_DIR)/bad/$(1).edit.log 2>&1 || \
	{ tail -3 $(CLOCK_DIR)/bad/$(1).edit.log; echo "clock-arrivals-bad: the edit $(1) does not apply to $(CHECK_DEF)"; exit 1; }

clock-arrivals-bad:
	@rm -rf $(CLOCK_DIR)/bad && mkdir -p $(CLOCK_DIR)/bad
	@$(call clock_edit,ungated_sram)
	@$(call clock_bad,ungated_sram,$(CLOCK_DIR)/bad/ungated_sram.def,$(CHECK_SPEF),SRAM clock pin u_pt.u_way1.u_mem/rclk is not driven by a clock gate)
	@$(call clock_edit,empty_group)
	@$(call clock_bad,empty_group,$(CLOCK_DIR)/bad/empty_group.def,$(CHECK_SPEF),empty group: clock gate u_fb.u_read_line_clock_gate.u_icg drives no register)
	@$(call clock_bad,missing_spef,$(CHECK_DEF),$(CLOCK_DIR)/bad/absent.spef,missing file $(CLOCK_DIR)/bad/absent.spef)
	@echo "clock-arrivals-bad: every bad input fails for its own reason"

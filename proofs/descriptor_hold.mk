# Descriptor-hold proof, included by the top Makefile (RTL_FILES, BUILD). Alone: make -f proofs/descriptor_hold.mk BUILD=build <target>
#
# The scheduler without the descriptor queue's holding register against its reference form with it, which a
# committed patch adds back. The proof rests on the register files' read clock being stopped whenever their
# read enable is low, with scan_en at 0. The bad target passes only when the proof fails with a
# counterexample on each input in tests/cases/proofs/.

BUILD ?= build
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

DESCRIPTOR_HOLD_BUILD := $(BUILD)/proofs
DESCRIPTOR_HOLD_TIMEOUT ?= 600
DESCRIPTOR_HOLD_DEPS := proofs/descriptor_hold.py proofs/descriptor_hold_macros.sv proofs/icg_model.sv
DESCRIPTOR_HOLD_REFERENCE := proofs/descriptor_hold_reference.patch
DESCRIPTOR_HOLD_BAD := $(sort $(wildcard tests/cases/proofs/*.patch))

.PHONY: prove-descriptor-hold prove-descriptor-hold-bad eco-prove-descriptor-hold

prove-descriptor-hold: $(DESCRIPTOR_HOLD_DEPS) $(DESCRIPTOR_HOLD_REFERENCE) $(RTL_FILES)
	python3 proofs/descriptor_hold.py --name prove-descriptor-hold --root . --rtl "$(RTL_FILES)" \
		--reference-patch $(DESCRIPTOR_HOLD_REFERENCE) --expect equivalent --timeout $(DESCRIPTOR_HOLD_TIMEOUT) \
		--out $(DESCRIPTOR_HOLD_BUILD)/descriptor_hold

prove-descriptor-hold-bad: $(DESCRIPTOR_HOLD_DEPS) $(DESCRIPTOR_HOLD_REFERENCE) $(RTL_FILES) $(DESCRIPTOR_HOLD_BAD)
	@[ -n "$(DESCRIPTOR_HOLD_BAD)" ] || { echo "prove-descriptor-hold-bad: no bad input in tests/cases/proofs"; exit 1; }
	@for patch in $(DESCRIPTOR_HOLD_BAD); do \
		name=$$(basename $$patch .patch); \
		python3 proofs/descriptor_hold.py --name "prove-descriptor-hold-bad $$name" --root . --rtl "$(RTL_FILES)" \
			--reference-patch $(DESCRIPTOR_HOLD_REFERENCE) --design-patch $$patch --expect counterexample \
			--timeout $(DESCRIPTOR_HOLD_TIMEOUT) --out $(DESCRIPTOR_HOLD_BUILD)/descriptor_hold_$$name || exit 1; \
	done

# The same proof on the ECO revision's RTL (make eco-source), whose reference also holds the port field
DESCRIPTOR_HOLD_ECO_SRC ?= $(BUILD)/eco/src
DESCRIPTOR_HOLD_ECO_RTL = $(patsubst rtl/%,$(DESCRIPTOR_HOLD_ECO_SRC)/rtl/%,$(RTL_FILES))
DESCRIPTOR_HOLD_ECO_REFERENCE := proofs/descriptor_hold_eco_reference.patch

eco-prove-descriptor-hold: $(DESCRIPTOR_HOLD_ECO_SRC)/applied $(DESCRIPTOR_HOLD_DEPS) $(DESCRIPTOR_HOLD_ECO_REFERENCE)
	python3 proofs/descriptor_hold.py --name eco-prove-descriptor-hold --root $(DESCRIPTOR_HOLD_ECO_SRC) \
		--rtl "$(DESCRIPTOR_HOLD_ECO_RTL)" --reference-patch $(DESCRIPTOR_HOLD_ECO_REFERENCE) --expect equivalent \
		--timeout $(DESCRIPTOR_HOLD_TIMEOUT) --out $(DESCRIPTOR_HOLD_BUILD)/eco_descriptor_hold

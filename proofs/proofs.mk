# Proofs, included by the top Makefile (RTL_FILES, BUILD). Alone: make -f proofs/proofs.mk BUILD=build <target>
#
# prove-open-run       The scheduler against its open-run mutant, in which 'run_valid & !run_ending' is held
#                      at 1 in the next state of run_ending: a sequential miter of the top, with the scheduler
#                      and the in-flight table as RTL and the other blocks and the macros cut, whose compared
#                      ports are equal in every frame, and the induction step of the invariant that explains
#                      it, or the target fails.
# prove-open-run-bad   The same proof on two observable changes of the scheduler: batch_end held at 1 in the
#                      same line, and the mutant with an enqueue that reads run_ending without run_valid.
#                      The target passes only when the proof fails on both with a counterexample that shows
#                      a differing port, and the invariant does not hold.

BUILD ?= build
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

PROOF_BUILD := $(BUILD)/proofs
OPEN_RUN_TIMEOUT ?= 600
OPEN_RUN_DEPS := proofs/open_run.py proofs/open_run_macros.sv proofs/icg_model.sv $(RTL_FILES)
OPEN_RUN_MUTANT := tests/cases/mutants/open_run_end.patch
OPEN_RUN_BAD := tests/cases/mutants/open_run_end_bad.patch tests/cases/mutants/open_run_end_unmasked.patch

.PHONY: prove-open-run prove-open-run-bad

prove-open-run: $(OPEN_RUN_DEPS) $(OPEN_RUN_MUTANT)
	python3 proofs/open_run.py --name prove-open-run --rtl "$(RTL_FILES)" --patch $(OPEN_RUN_MUTANT) \
		--expect equivalent --timeout $(OPEN_RUN_TIMEOUT) --out $(PROOF_BUILD)/open_run

prove-open-run-bad: $(OPEN_RUN_DEPS) $(OPEN_RUN_BAD)
	@for patch in $(OPEN_RUN_BAD); do \
		name=$$(basename $$patch .patch); \
		python3 proofs/open_run.py --name "prove-open-run-bad $$name" --rtl "$(RTL_FILES)" --patch $$patch \
			--expect counterexample --timeout $(OPEN_RUN_TIMEOUT) --out $(PROOF_BUILD)/$$name || exit 1; \
	done

# The same proof on the ECO revision's RTL (make eco-source), whose scheduler holds the same line
ECO_PROOF_SRC ?= $(BUILD)/eco/src
ECO_PROOF_RTL = $(patsubst rtl/%,$(ECO_PROOF_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-prove-open-run

eco-prove-open-run: $(ECO_PROOF_SRC)/applied proofs/open_run.py proofs/open_run_macros.sv proofs/icg_model.sv $(OPEN_RUN_MUTANT)
	python3 proofs/open_run.py --name eco-prove-open-run --rtl "$(ECO_PROOF_RTL)" --patch $(OPEN_RUN_MUTANT) \
		--expect equivalent --timeout $(OPEN_RUN_TIMEOUT) --out $(PROOF_BUILD)/eco_open_run

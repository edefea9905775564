# Power breakdown of a sign-off run
POWER_REPORT ?= build/signoff/fbs
POWER_MACRO_MW ?= 3.0
POWER_CASES := tests/cases/power

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_REPORT) --macro-mw $(POWER_MACRO_MW)

# The small design must pass first, so that each bad input below is seen to fail for its own reason,
# which must be the one line on stderr.
power-breakdown-bad:
	@python3 scripts/power_breakdown.py $(POWER_CASES)/design --macro-mw 3.0 > /dev/null || \
	    { echo "power_breakdown failed the good case $(POWER_CASES)/design"; exit 1; }
	@while read -r option file expect; do \
	    if message=$$(python3 scripts/power_breakdown.py $(POWER_CASES)/design --macro-mw 3.0 $$option $$file 2>&1 >/dev/null); then \
	        echo "power_breakdown passed the bad input $$file"; exit 1; \
	    fi; \
	    if [ "$$(printf '%s\n' "$$message" | wc -l)" -ne 1 ]; then \
	        echo "power_breakdown gave more than one line on $$file"; exit 1; \
	    fi; \
	    case "$$message" in \
	        *"$$expect"*) echo "$$file: $$message" ;; \
	        *) echo "power_breakdown failed $$file for another reason: $$message"; exit 1 ;; \
	    esac; \
	done < $(POWER_CASES)/cases.txt

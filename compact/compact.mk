# Compact derivative fbs_compact, included by the top Makefile after meco/meco.mk
#
# Its source is the metal-only revision's: the base RTL and bench with the write-upgrade and metal-only
# patches, applied to a copy of its own. It is laid out afresh by the base's flow, which takes the scripts and
# settings in flow/compact/ wherever a rule differs, in a build folder of its own.

COMPACT_DIR := $(BUILD)/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_PATCHES := eco/rtl.patch eco/tb.patch meco/rtl.patch meco/tb.patch
COMPACT_RTL_FILES := $(patsubst rtl/%,$(COMPACT_SRC)/rtl/%,$(RTL_FILES))
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(COMPACT_FLOW) FLOW_VARIANT=compact \
               SOURCES_TABLE=signoff/fbs_compact.sources.toml UTILIZATION_TARGET=65 RTL_FILES="$(COMPACT_RTL_FILES)" \
               SPARE_DIR=$(COMPACT_DIR)/spare

.PHONY: compact-source compact-source-check compact-synth compact-floorplan compact-place compact-cts compact-route \
        compact-final compact-views compact-sources compact-ir compact-equivalence compact-check-floorplan \
        compact-check-scan compact-early compact-spare-mix compact-spare-table compact-spare-check compact \
        compact-loop-slack-routed

compact: compact-final compact-views

# Patched copy of the RTL and bench
compact-source: $(COMPACT_SRC)/applied
$(COMPACT_SRC)/applied: $(RTL_FILES) $(wildcard tb/*) $(COMPACT_PATCHES)
	rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC)
	cp -r rtl tb $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do \
	    patch -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch --forward -s -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

# The derivative's RTL and bench must equal the metal-only revision's byte for byte, and its design file
# must differ from the metal-only one in the source folder alone. The metal-only rule makes its source again in
# the derivative's folder, so that the check reads no other build's output.
COMPACT_MECO := $(COMPACT_DIR)/meco
compact-source-check: compact-source
	$(MAKE) --no-print-directory MECO_DIR=$(COMPACT_MECO) meco-source
	diff -r $(COMPACT_MECO)/src/rtl $(COMPACT_SRC)/rtl
	diff -r $(COMPACT_MECO)/src/tb $(COMPACT_SRC)/tb
	sed 's#$(MECO_SRC)/#SOURCE/#g' meco/design.json > $(COMPACT_DIR)/meco_design.json
	sed 's#$(COMPACT_SRC)/#SOURCE/#g' compact/design.json > $(COMPACT_DIR)/compact_design.json
	diff $(COMPACT_DIR)/meco_design.json $(COMPACT_DIR)/compact_design.json
	@echo "compact-source-check: $$(find $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb -type f | wc -l) files equal to the metal-only source"

# Flow stages, checks and views in the derivative's own folder
compact-synth compact-floorplan compact-place compact-cts compact-route compact-final compact-views compact-sources \
compact-ir compact-equivalence compact-check-floorplan compact-check-scan compact-loop-slack-routed: compact-source
	$(COMPACT_MAKE) $(patsubst compact-%,%,$@)

compact-check-floorplan-bad compact-check-scan-bad: compact-source
	$(COMPACT_MAKE) $(patsubst compact-%,%,$@)

# Spare cells: the mix from the derivative's own netlist, its table and its checks
compact-spare-mix: compact-synth scripts/spare_mix.py
	python3 scripts/spare_mix.py $(COMPACT_FLOW)/1_synth.v flow/compact/spare_mix.txt
compact-spare-table: compact-final
	$(COMPACT_MAKE) spare-table SPARE_TABLE_OUT=doc/compact_spare_cells.csv
compact-spare-check: compact-final
	$(COMPACT_MAKE) spare-check

# Sign-off's early check on the placed DEF at both grades, side by side
compact-early: compact-place
	signoff run signoff/fbs_compact.toml --early $(COMPACT_FLOW)/3_place.def --out $(COMPACT_FLOW)/early > $(COMPACT_FLOW)/early.log 2>&1 & first=$$!; \
	signoff run signoff/fbs_compact_1g.toml --early $(COMPACT_FLOW)/3_place.def --out $(COMPACT_FLOW)/early_1g > $(COMPACT_FLOW)/early_1g.log 2>&1 & second=$$!; \
	status=0; wait $$first || status=1; wait $$second || status=1; \
	cat $(COMPACT_FLOW)/early.log $(COMPACT_FLOW)/early_1g.log; \
	exit $$status
include compact/checks.mk

# Pictures of the derivative for the documents (generated, committed): the routed block, the placement with
# each unit's registers and the spare clusters
.PHONY: compact-pictures compact-pictures-here
compact-pictures: compact-final
	$(COMPACT_MAKE) PICTURE_DIR=$(COMPACT_DIR)/pictures compact-pictures-here

compact-pictures-here:
	$(call DOC_PICTURE,$(FLOW_DIR)/6_final.def,doc/images/fbs_compact_layout.png)
	$(call DOC_PICTURE,$(FLOW_DIR)/3_place.def,doc/images/fbs_compact_placement.png,PICTURE_UNITS=1)
	$(call DOC_PICTURE,$(FLOW_DIR)/6_final.def,doc/images/fbs_compact_spares.png,PICTURE_SPARES=1)

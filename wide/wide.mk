# Wide-memory derivative fbs_wide, included by the top Makefile after compact/compact.mk
#
# Its source is the compact derivative's with the fault buffer in one 256x256 macro (wide/source.mk). It is
# laid out afresh by the base's flow in a build folder of its own, with the scripts and settings of flow/wide/,
# then those of flow/compact/, then the base's.

include wide/source.mk

WIDE_FLOW := $(WIDE_DIR)/flow
WIDE_SRAM_MASTERS := fakeram_256x64 fakeregfile_128x64 fakeram7_256x256
WIDE_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(WIDE_FLOW) FLOW_VARIANT="wide compact" \
            SOURCES_TABLE=signoff/fbs_wide.sources.toml UTILIZATION_TARGET=64 MACRO_COUNT=8 \
            PIN_REFERENCE=flow/wide/pins.txt SRAM_MASTERS="$(WIDE_SRAM_MASTERS)" RTL_FILES="$(WIDE_RTL_FILES)" \
            SPARE_DIR=$(WIDE_DIR)/spare

.PHONY: wide wide-synth wide-floorplan wide-place wide-cts wide-route wide-final wide-views wide-sources wide-ir \
        wide-equivalence wide-check-floorplan wide-check-scan wide-check-scan-bad wide-early wide-spare-mix \
        wide-spare-table wide-spare-check wide-loop-slack-routed wide-pin-table wide-pin-table-check

wide: wide-final wide-views

# Flow stages, checks and views in the derivative's own folder
wide-synth wide-floorplan wide-place wide-cts wide-route wide-final wide-views wide-sources wide-ir wide-equivalence \
wide-check-floorplan wide-check-scan wide-check-scan-bad wide-loop-slack-routed: wide-source
	$(WIDE_MAKE) $(patsubst wide-%,%,$@)

# Pin table from the compact derivative's final layout (generated, committed), and its check against that
# layout, which must be built
wide-pin-table: compact-final scripts/pin_table.py
	python3 scripts/pin_table.py $(COMPACT_FLOW)/6_final.def flow/wide/pins.txt

wide-pin-table-check: compact-final scripts/pin_table.py
	@mkdir -p $(WIDE_DIR)
	python3 scripts/pin_table.py $(COMPACT_FLOW)/6_final.def $(WIDE_DIR)/compact_pins.txt
	diff flow/wide/pins.txt $(WIDE_DIR)/compact_pins.txt
	@echo "wide-pin-table-check: the pin table equals fbs_compact's final layout"

# The comparison must fail on a table with one pin moved by one database unit.
.PHONY: wide-pin-table-check-bad
wide-pin-table-check-bad: wide-pin-table-check
	awk '$$1 == "md_valid" { $$4 += 1; $$6 += 1 } { print }' flow/wide/pins.txt > $(WIDE_DIR)/pins_moved.txt
	! cmp -s flow/wide/pins.txt $(WIDE_DIR)/pins_moved.txt
	! diff -q $(WIDE_DIR)/pins_moved.txt $(WIDE_DIR)/compact_pins.txt > /dev/null
	@echo "wide-pin-table-check-bad: the comparison fails on the moved pin, as it must"

# Spare cells: the mix from the derivative's own netlist, its table and its checks
wide-spare-mix: wide-synth scripts/spare_mix.py
	python3 scripts/spare_mix.py $(WIDE_FLOW)/1_synth.v flow/wide/spare_mix.txt
wide-spare-table: wide-final
	$(WIDE_MAKE) spare-table SPARE_TABLE_OUT=doc/wide_spare_cells.csv
wide-spare-check: wide-final
	$(WIDE_MAKE) spare-check

# Sign-off's early check on the placed DEF at both grades, side by side
wide-early: wide-place
	signoff run signoff/fbs_wide.toml --early $(WIDE_FLOW)/3_place.def --out $(WIDE_FLOW)/early > $(WIDE_FLOW)/early.log 2>&1 & first=$$!; \
	signoff run signoff/fbs_wide_1g.toml --early $(WIDE_FLOW)/3_place.def --out $(WIDE_FLOW)/early_1g > $(WIDE_FLOW)/early_1g.log 2>&1 & second=$$!; \
	status=0; wait $$first || status=1; wait $$second || status=1; \
	cat $(WIDE_FLOW)/early.log $(WIDE_FLOW)/early_1g.log; \
	exit $$status

# Pictures of the derivative for the documents (generated, committed)
.PHONY: wide-pictures wide-pictures-here
wide-pictures: wide-final
	$(WIDE_MAKE) PICTURE_DIR=$(WIDE_DIR)/pictures wide-pictures-here

wide-pictures-here:
	$(call DOC_PICTURE,$(FLOW_DIR)/6_final.def,doc/images/fbs_wide_layout.png)
	$(call DOC_PICTURE,$(FLOW_DIR)/3_place.def,doc/images/fbs_wide_placement.png,PICTURE_UNITS=1)
	$(call DOC_PICTURE,$(FLOW_DIR)/6_final.def,doc/images/fbs_wide_spares.png,PICTURE_SPARES=1)
include wide/checks.mk

# Track use of the routed layout: a map of the block, the vertical tracks along the fault buffer's channel
# and M6 across the macro, with the channel taken from the macro plan in the floorplan log
.PHONY: wide-track-map wide-track-map-bad
WIDE_CHANNEL = awk '/^macro u_fb.u_ram.u_mem at/ { x = $$4 + 33.25; y = $$5 } /^macro u_pt.u_way3.u_mem at/ { east = $$4 } \
	END { if (x && east) printf "%.2f,%.2f,%.2f,%.2f", x, y, east, y + 84.0 }' $(WIDE_FLOW)/2_floorplan.log

wide-track-map: wide-final scripts/track_map.py
	channel=$$($(WIDE_CHANNEL)); test -n "$$channel" || { echo "wide-track-map: no macro plan in the floorplan log"; exit 1; }; \
	python3 scripts/track_map.py $(WIDE_FLOW)/6_final.def $(WIDE_DIR)/track_map.png --channel $$channel \
	    --across 1.35,$$(echo $$channel | cut -d, -f2),$$(echo $$channel | cut -d, -f1),$$(echo $$channel | cut -d, -f4) \
	    | tee $(WIDE_DIR)/track_map.txt

# The map must stop on a layout without routed signals.
wide-track-map-bad: wide-floorplan scripts/track_map.py
	! python3 scripts/track_map.py $(WIDE_FLOW)/2_floorplan.def $(WIDE_DIR)/track_map_bad.png > $(WIDE_DIR)/track_map_bad.log 2>&1
	grep "track_map: no routed signal segments" $(WIDE_DIR)/track_map_bad.log

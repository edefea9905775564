# Simulator builds of the wide-memory derivative's bench, included by wide/source.mk

WIDE_VERILATOR_FLAGS := $(subst +incdir+$(TB_DIR),+incdir+$(WIDE_SRC)/tb,$(VERILATOR_FLAGS))

# The bench as the sign-off builds it
$(WIDE_BENCH_DIR)/obj/Vfbs_tb: $(WIDE_SRC)/applied $(WIDE_DESIGN) $(TB_CELLS)
	mkdir -p $(WIDE_BENCH_DIR)
	verilator $(WIDE_VERILATOR_FLAGS) -Mdir $(WIDE_BENCH_DIR)/obj $(WIDE_TB_FILES) $(WIDE_RTL_FILES) $(TB_CELLS) \
	    > $(WIDE_BENCH_DIR)/build.log 2>&1 || { tail -30 $(WIDE_BENCH_DIR)/build.log; exit 1; }

# The comparison's builds take the wide copy's bench
$(WIDE_BIN_DIR)/%/obj/Vfbs_tb: TRACE_DIR := $(WIDE_BIN_DIR)
$(WIDE_BIN_DIR)/%/obj/Vfbs_tb: TB_FILES := $(WIDE_TB_FILES)
$(WIDE_BIN_DIR)/%/obj/Vfbs_tb: VERILATOR_FLAGS := $(WIDE_VERILATOR_FLAGS)

# Flat timing

# Sign-off outputs of each level
FLAT_BANK_OUT ?= $(BUILD_DIR)/signoff/amo_bank
FLAT_TOP_OUT ?= $(BUILD_DIR)/signoff/salinas_amo
FLAT_BANK_SPEF_DIR ?= $(FLAT_BANK_OUT)/parasitics
FLAT_TOP_SPEF_DIR ?= $(FLAT_TOP_OUT)/parasitics
FLAT_SPEF_NAMES ?= slow SS fast FF

# Sessions, clocks and threads
FLAT_DIR ?= $(BUILD_DIR)/flat_timing
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_CLOCKS ?= propagated
FLAT_THREADS ?= 4
FLAT_TIMER ?= sta

# Kit libraries of both levels, as their flow settings list them, and the register file
# The recipe's shell asks the stock flow for them, not $(shell), so that make -n starts no flow.
flat_kit_libs = $$(MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) BUILD_DIR=$(BUILD_DIR) print-$(2) | \
  sed 's/^$(2)://')
FLAT_MEMORY_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
FLAT_LIBS_SLOW = $(call flat_kit_libs,salinas_amo,WC_NLDM_LIB_FILES) $(call flat_kit_libs,amo_bank,WC_NLDM_LIB_FILES) \
  $(FLAT_MEMORY_LIB)
FLAT_LIBS_FAST = $(call flat_kit_libs,salinas_amo,BC_NLDM_LIB_FILES) $(call flat_kit_libs,amo_bank,BC_NLDM_LIB_FILES) \
  $(FLAT_MEMORY_LIB)

.PHONY: flat-timing
flat-timing:
	@echo "flat timing: $(FLAT_MODES) at $(FLAT_CORNERS) from $(FLAT_TOP_OUT) and $(FLAT_BANK_OUT)"
	@FLAT_DIR=$(FLAT_DIR) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_THREADS=$(FLAT_THREADS) FLAT_BANK_OUT=$(FLAT_BANK_OUT) FLAT_TOP_OUT=$(FLAT_TOP_OUT) \
	FLAT_BANK_SPEF_DIR=$(FLAT_BANK_SPEF_DIR) FLAT_TOP_SPEF_DIR=$(FLAT_TOP_SPEF_DIR) FLAT_SPEF_NAMES="$(FLAT_SPEF_NAMES)" \
	FLAT_LIBS_SLOW="$(FLAT_LIBS_SLOW)" FLAT_LIBS_FAST="$(FLAT_LIBS_FAST)" FLAT_SDC=$(CURDIR)/constraints/salinas_amo.sdc \
	$(FLAT_TIMER) -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl

# Patched copy for the ECO

# The copy holds rtl/ and tb/ with every patch of eco/ applied, in this order. The bench opens
# tests/cases by its path from the root, where every run starts, so the copy needs no tests/.
ECO_DIR ?= $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_INPUTS = $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.svh eco/*.patch) $(ECO_PATCHES))

# Rewrite the stamp only when the content of rtl/, tb/ or the patches changes
$(ECO_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "eco: $@ has new inputs"; fi

# Build the copy beside the old one and move it into place only when every patch applied whole.
# No fuzz and no reversed patch is accepted, so a patch that has gone stale stops the build.
$(ECO_SRC)/inputs.sha256: $(ECO_DIR)/inputs.sha256
	@echo "eco: patched copy of rtl/ and tb/ in $(ECO_SRC)"
	@rm -rf $(ECO_SRC).next
	@mkdir -p $(ECO_SRC).next
	@cp -r rtl tb $(ECO_SRC).next/
	@for patch in $(ECO_PATCHES); do \
		test -s $$patch || { echo "eco: FAIL, $$patch is missing or empty"; exit 1; }; \
		echo "eco: applying $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).next -i $(CURDIR)/$$patch \
			|| { echo "eco: FAIL, $$patch does not apply to rtl/ and tb/"; exit 1; }; \
	done
	@if find $(ECO_SRC).next -name '*.rej' | grep -q .; then echo "eco: FAIL, rejected hunks in $(ECO_SRC).next"; exit 1; fi
	@cp $< $(ECO_SRC).next/inputs.sha256
	@rm -rf $(ECO_SRC)
	@mv $(ECO_SRC).next $(ECO_SRC)
	@echo "eco: copy ready"

.PHONY: eco-src
eco-src: $(ECO_SRC)/inputs.sha256

# Patched copy for the ECO

# The Makefile includes neither this file nor tools/eco.mk, so the bank's metal-only ECO is outside the
# build and the landing checks. These rules run at commit 3450f9c, where the Makefile included them.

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

# Metal-only ECO of the bank on the base's routed database, in the flow variant eco
#
#   patch   flow/amo_bank/eco_patch.tcl reconnects spare cells on the base's 6_final.odb
#   route   flow/amo_bank/eco_route.tcl routes the changed nets alone, every other net held as
#           special wire, and flow/common/compare_wires.py holds every other net to the base's wires
#   finish  flow/amo_bank/eco_finish.tcl writes the changed nets' wiring into the patched database and
#           6_final.odb, .def, .v and .spef from it; the fill stays. The changed nets must keep the
#           routing stage's wiring exactly, and every other net the base's
#   gds     the flow's GDS merge, then flow/common/compare_masks.py lists the masks that changed
#   views   abstract and Liberty at each corner, compared arc by arc with the base's
#   timing  routed timing at both corners and the slack of the new endpoints
#
# The stage's own checks were each seen to fail once: compare_masks.py on a copy of the ECO's GDS with
# one box added on GATE, compare_views.py on a copy of the slow view with one timing group taken out,
# and compare_wires.py --exact on a copy of the final DEF with one point of a changed net moved 1 nm.
eco_results := $(BUILD_DIR)/amo_bank/results/asap7/amo_bank/eco
eco_stamps := $(BUILD_DIR)/amo_bank/stamps/eco
eco_base := $(call results,amo_bank)
eco_flow = $(call layout_flow,amo_bank,FLOW_VARIANT=eco $(1))
eco_timing_dir := $(BUILD_DIR)/amo_bank/timing/eco

$(eco_stamps)/patch.sha: $(eco_base)/6_final.odb flow/amo_bank/eco_patch.tcl FORCE
	$(update_stamp)

$(eco_results)/6_1_patched.odb $(eco_results)/6_1_patched.def $(eco_results)/6_1_patched_nets.txt \
  $(eco_results)/6_1_patched_spares.txt &: $(eco_stamps)/patch.sha
	@echo "eco patch: amo_bank"
	@mkdir -p $(eco_results)
	$(call eco_flow,run RUN_SCRIPT=$(CURDIR)/flow/amo_bank/eco_patch.tcl RUN_LOG_NAME_STEM=eco_1_patch \
	  ECO_PATCH_FROM=$(eco_base)/6_final.odb ECO_PATCH_TO=$(eco_results)/6_1_patched)

$(eco_stamps)/route.sha: $(eco_results)/6_1_patched.def $(eco_results)/6_1_patched_nets.txt flow/amo_bank/eco_route.tcl \
  flow/common/compare_wires.py FORCE
	$(update_stamp)

$(eco_results)/6_2_routed.def: $(eco_stamps)/route.sha
	@echo "eco route: amo_bank"
	$(call eco_flow,run RUN_SCRIPT=$(CURDIR)/flow/amo_bank/eco_route.tcl RUN_LOG_NAME_STEM=eco_2_route \
	  ECO_DEF=$(eco_results)/6_1_patched.def ECO_NETS=$(eco_results)/6_1_patched_nets.txt \
	  ECO_OUT=$(eco_results)/6_2_routed.def.next)
	$(PYTHON_EXE) flow/common/compare_wires.py $(eco_base)/6_final.def $(eco_results)/6_2_routed.def.next \
	  $(eco_results)/6_1_patched_nets.txt
	mv $(eco_results)/6_2_routed.def.next $@

$(eco_stamps)/finish.sha: $(eco_results)/6_1_patched.odb $(eco_results)/6_2_routed.def $(eco_base)/6_final.def $(eco_base)/6_final.sdc \
  flow/amo_bank/eco_finish.tcl flow/common/gds_without_dates.py flow/common/compare_masks.py FORCE
	$(update_stamp)

$(eco_results)/6_final.odb $(eco_results)/6_final.def $(eco_results)/6_final.v $(eco_results)/6_final.spef \
  $(eco_results)/6_final.sdc $(eco_results)/6_final.gds $(eco_results)/masks.txt &: $(eco_stamps)/finish.sha
	@echo "eco finish: amo_bank"
	$(call eco_flow,run RUN_SCRIPT=$(CURDIR)/flow/amo_bank/eco_finish.tcl RUN_LOG_NAME_STEM=eco_3_finish \
	  ECO_PATCHED_ODB=$(eco_results)/6_1_patched.odb ECO_ROUTED_DEF=$(eco_results)/6_2_routed.def \
	  ECO_NETS=$(eco_results)/6_1_patched_nets.txt ECO_BASE_DEF=$(eco_base)/6_final.def)
	cp $(eco_base)/6_final.sdc $(eco_results)/6_final.sdc
	$(PYTHON_EXE) flow/common/compare_wires.py $(eco_base)/6_final.def $(eco_results)/6_final.def \
	  $(eco_results)/6_1_patched_nets.txt
	$(PYTHON_EXE) flow/common/compare_wires.py --exact $(eco_results)/6_2_routed.def $(eco_results)/6_final.def \
	  $(eco_results)/6_1_patched_nets.txt
	rm -f $(eco_results)/6_final.gds
	$(call eco_flow,do-gds)
	$(PYTHON_EXE) flow/common/gds_without_dates.py $(eco_results)/6_final.gds
	$(PYTHON_EXE) flow/common/compare_masks.py $(eco_base)/6_final.gds $(eco_results)/6_final.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(eco_results)/masks.txt.next | tail -3
	mv $(eco_results)/masks.txt.next $(eco_results)/masks.txt

eco_views := $(addprefix $(eco_results)/,amo_bank.lef amo_bank_slow.lib amo_bank_typ.lib amo_bank_fast.lib)

$(eco_stamps)/views.sha: $(eco_results)/6_final.odb $(eco_results)/6_final.spef $(eco_results)/6_final.sdc \
  flow/common/views.tcl flow/common/compare_views.py $(bank_views) FORCE
	$(update_stamp)

$(eco_views) &: $(eco_stamps)/views.sha
	@echo "eco views: amo_bank"
	for corner in slow typ fast; do \
	  $(call eco_flow,run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner) || exit 1; \
	  $(PYTHON_EXE) flow/common/compare_views.py $(eco_base)/amo_bank_$$corner.lib $(eco_results)/amo_bank_$$corner.lib \
	    --out $(eco_results)/views_$$corner.txt > $(eco_results)/views_$$corner.log || { cat $(eco_results)/views_$$corner.log; exit 1; }; \
	  sed -n '1,4p;$$p' $(eco_results)/views_$$corner.log; \
	done

# Routed timing of the patched bank and the slack of the new endpoints, setup at slow and hold at fast
$(eco_timing_dir)/endpoints_slow.txt $(eco_timing_dir)/endpoints_fast.txt &: $(eco_results)/6_final.def \
  flow/common/routed_timing.tcl flow/amo_bank/eco_endpoints.tcl | $(gate_libs)
	@mkdir -p $(eco_timing_dir)
	@for corner in slow fast; do for mode in func shift; do \
	  $(call open_script,amo_bank,flow/common/routed_timing.tcl,FLOW_VARIANT=eco CORNERS=$$corner SIGNOFF_MODE=$$mode \
	    RUN_LOG_NAME_STEM=routed_timing_$${mode}_$$corner TIMING_DEF=$(eco_results)/6_final.def TIMING_GATE_LIBS=$(gate_libs_dir) \
	    TIMING_SPEF=$(eco_timing_dir)/6_final.spef TIMING_ENDPOINTS=$(eco_timing_dir)/6_final_$${mode}_$$corner.tsv) \
	    > $(eco_timing_dir)/6_final_$${mode}_$$corner.log 2>&1 || { tail -20 $(eco_timing_dir)/6_final_$${mode}_$$corner.log; exit 1; }; \
	  grep "^routed timing:" $(eco_timing_dir)/6_final_$${mode}_$$corner.log | sed "s/^/amo_bank eco: /"; \
	done; \
	$(call open_script,amo_bank,flow/amo_bank/eco_endpoints.tcl,FLOW_VARIANT=eco CORNERS=$$corner SIGNOFF_MODE=func \
	  RUN_LOG_NAME_STEM=eco_endpoints_$$corner TIMING_DEF=$(eco_results)/6_final.def TIMING_GATE_LIBS=$(gate_libs_dir) \
	  TIMING_SPEF=$(eco_timing_dir)/6_final.spef ECO_ENDPOINTS=$(eco_timing_dir)/endpoints_$$corner.txt.next) \
	  > $(eco_timing_dir)/endpoints_$$corner.log 2>&1 || { tail -20 $(eco_timing_dir)/endpoints_$$corner.log; exit 1; }; \
	grep "^eco endpoints:" $(eco_timing_dir)/endpoints_$$corner.log; \
	mv $(eco_timing_dir)/endpoints_$$corner.txt.next $(eco_timing_dir)/endpoints_$$corner.txt; \
	done

.PHONY: eco-patch eco-route eco-final eco-views eco-timing eco-bank
eco-patch: $(eco_results)/6_1_patched.def
eco-route: $(eco_results)/6_2_routed.def
eco-final: $(eco_results)/6_final.gds
eco-views: $(eco_views)
eco-timing: $(eco_timing_dir)/endpoints_slow.txt
eco-bank: eco-final eco-views eco-timing

# The top of the ECO: the base's routed top, frozen whole, merged again with the patched bank's GDS
top_eco_results := $(BUILD_DIR)/salinas_amo/results/asap7/salinas_amo/eco

$(BUILD_DIR)/salinas_amo/stamps/eco/gds.sha: $(call results,salinas_amo)/6_final.def $(eco_results)/6_final.gds \
  flow/common/gds_without_dates.py FORCE
	$(update_stamp)

$(top_eco_results)/6_final.gds: $(BUILD_DIR)/salinas_amo/stamps/eco/gds.sha
	@echo "eco gds: salinas_amo with the patched bank"
	@mkdir -p $(top_eco_results) $(BUILD_DIR)/salinas_amo/logs/asap7/salinas_amo/eco
	cp $(call results,salinas_amo)/6_final.def $(top_eco_results)/6_final.def
	rm -f $@
	$(call layout_flow,salinas_amo,FLOW_VARIANT=eco BANK_VIEWS=$(eco_results) do-gds)
	$(PYTHON_EXE) flow/common/gds_without_dates.py $@

.PHONY: eco-top
eco-top: $(top_eco_results)/6_final.gds

# Patched sources
#
# Revision 2 of the wide grade and the 150 MHz grade read the top's RTL, the testbench and the
# four-state reset test with the patches of eco/lane_enable/ applied to a copy. make builds the
# copy before any step that reads it.

PATCH_DIR = eco/lane_enable
PATCHES = $(sort $(wildcard $(PATCH_DIR)/*.patch))
PATCHED_INPUTS = $(PATCHES) $(wildcard rtl/*.sv rtl/tables/* tb/*.sv tb/*.f tb/cells/* tests/reset4/*)

# $(call apply_patches,FOLDER): copy rtl/, tb/ and tests/reset4/ and apply each patch. Files
# whose content did not change keep their dates, so that a testbench patch does not redo the
# synthesis and the layout.
define apply_patches
rm -rf $(1).new
mkdir -p $(1).new/tests $(1)
cp -r rtl tb $(1).new/
cp -r tests/reset4 $(1).new/tests/
for patch in $(PATCHES); do \
  echo "applying $$patch"; \
  patch -p1 --no-backup-if-mismatch -d $(1).new < $$patch || exit 1; \
done
rsync -rc --delete --exclude applied $(1).new/ $(1)/
rm -rf $(1).new
touch $(1)/applied
endef

FAST_SOURCES = build/fast/src

.PHONY: fast-sources

fast-sources: $(FAST_SOURCES)/applied

$(FAST_SOURCES)/applied: $(PATCHED_INPUTS)
	$(call apply_patches,$(FAST_SOURCES))

$(FAST_SOURCES)/rtl/%.sv $(FAST_SOURCES)/tb/%.sv $(FAST_SOURCES)/tests/reset4/%.sv: $(FAST_SOURCES)/applied ;

# Steps of the 150 MHz grade that read the patched copy through the design files
ifeq ($(GRADE),fast)
lane-bench top-bench lane-test reset4 reset4-netlist lane-equivalence top-equivalence top-scan lane-scan \
  lane-signoff top-signoff lane-early top-early: $(FAST_SOURCES)/applied
endif

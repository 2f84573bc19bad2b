# Final revision: the frozen RTL and bench with the patches in eco/ applied to a copy. It is
# laid out from the same floorplan, pin, macro and grid files into a build folder of its own.

FINAL_BUILD ?= $(BUILD)/final
FINAL_SRC := $(FINAL_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
FINAL_COPIED := $(wildcard rtl/*.sv tb/* tests/reset/*)

$(FINAL_SRC)/applied: $(call hashes,$(FINAL_COPIED) $(ECO_PATCHES))
	@test -n "$(ECO_PATCHES)" || { echo "FAIL: no patch in eco/"; exit 1; }
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)/tests
	cp -r rtl tb $(FINAL_SRC)/
	cp -r tests/reset $(FINAL_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(FINAL_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

final-src: $(FINAL_SRC)/applied

# The same rules, on the copy and in the final build folder
FINAL_MAKE = $(MAKE) --no-print-directory BUILD=$(FINAL_BUILD) RTL_DIR=$(FINAL_SRC)/rtl \
  PKG_FILE=$(FINAL_SRC)/rtl/bank_group_pkg.sv PNR_EXTRAS=eco/final_flow.tcl \
  FLOW_EXTRA_DEPS=tools/pnr_extras.tcl SYNTH_EXTRA_SDC_bank_group=eco/final_synth.sdc

$(addprefix final-route-,$(LEVELS)): final-route-%: final-src
	$(FINAL_MAKE) route-$*

# The base revision's floorplan without the cells that it leaves unplaced: the start of each
# final level's [frozen] check on outline, pins, pin order and the placement of macros and taps
$(BUILD)/%/1_floorplan_frozen.def: $(BUILD)/%/1_floorplan.odb scripts/frozen_start.py
	python3 scripts/frozen_start.py $(BUILD)/$*/1_floorplan.def $@

$(addprefix final-signoff-,$(LEVELS)): final-signoff-%: final-route-% $(BUILD)/%/1_floorplan_frozen.def
	signoff run signoff/final/$*.toml --out $(FINAL_BUILD)/signoff/$* -j $(SIGNOFF_JOBS)
final-signoff-bank_group: $(addprefix final-route-,$(PARTITIONS))

# Lock, design, bench and mutants of the final revision's RTL
final-bench: final-src
	signoff run signoff/final/bank_group.toml --only lock,design,bench,mutants --out $(FINAL_BUILD)/ci/bench -j $(SIGNOFF_JOBS)

# The same without mutants, a shorter run while working
final-bench-runs: final-src
	signoff run signoff/final/bank_group.toml --only lock,design,bench --out $(FINAL_BUILD)/ci/bench_runs -j $(SIGNOFF_JOBS)

# Own checks on the final revision's layouts: scan shift through every chain, the reset check
# on its RTL and netlists, flat timing across the hierarchy and the targets
$(addprefix final-scan-,$(LEVELS)): final-scan-%:
	$(FINAL_MAKE) scan-$*
final-reset-xcheck: final-src
	$(FINAL_MAKE) reset-xcheck
final-flat-timing:
	$(FINAL_MAKE) flat-timing
final-targets:
	$(FINAL_MAKE) targets

FINAL_OWN_CHECKS := $(addprefix final-scan-,$(LEVELS)) final-reset-xcheck final-flat-timing final-targets
.PHONY: $(addprefix final-scan-,$(LEVELS)) final-reset-xcheck final-flat-timing final-targets
.PHONY: final-src final-bench final-bench-runs $(addprefix final-route-,$(LEVELS)) $(addprefix final-signoff-,$(LEVELS))
include final_equiv.mk

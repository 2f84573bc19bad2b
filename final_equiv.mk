# Final revision against the base at RTL with the scrubber off, unit by unit. Each unit passes
# only if both of its proofs end equivalent; see runs/final_equivalence.rst.

EQUIV_OFF_DIR := $(FINAL_BUILD)/equiv_off
EQUIV_OFF_LIBS := $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz %_RVT_SS_nldm_220123.lib,$(SS_LIBS))
# Other runs share the machine
EQUIV_OFF_THREADS ?= 4
EQUIV_OFF_ENV = LIBS="$(EQUIV_OFF_LIBS)" MACRO_LIB="$(MACRO_LIB)" EQ_REF="$(EQ_REF)" EQ="$(EQ)" \
  EQ_SYNTH="$(firstword $(SYNTH))" THREADS=$(EQUIV_OFF_THREADS) BASE_RTL_DIR=rtl

final-equiv-off: final-src
	$(EQUIV_OFF_ENV) WORK=$(EQUIV_OFF_DIR) FINAL_RTL_DIR=$(FINAL_SRC)/rtl bash tools/equiv_revisions.sh

# The check must fail on a scheduler output inverted while scrub_read is low
EQUIV_OFF_BROKEN := $(EQUIV_OFF_DIR)_selftest/broken
final-equiv-off-selftest: final-src
	rm -rf $(EQUIV_OFF_BROKEN)
	mkdir -p $(EQUIV_OFF_BROKEN)
	cp -r $(FINAL_SRC)/rtl $(EQUIV_OFF_BROKEN)/
	patch -p1 -s -d $(EQUIV_OFF_BROKEN) < tests/equiv_off/broken_scheduler.patch
	@$(EQUIV_OFF_ENV) WORK=$(EQUIV_OFF_DIR)_selftest/scheduler FINAL_RTL_DIR=$(EQUIV_OFF_BROKEN)/rtl UNITS=scheduler \
	  bash tools/equiv_revisions.sh > $(EQUIV_OFF_DIR)_selftest/scheduler.log 2>&1; \
	  rc=$$?; grep '^UNIT' $(EQUIV_OFF_DIR)_selftest/scheduler.log; \
	  if [ $$rc = 1 ]; then echo "SELFTEST ok: the inverted scheduler output is found"; \
	  else echo "SELFTEST FAIL: the inverted scheduler output passed (exit $$rc)"; exit 1; fi

.PHONY: final-equiv-off final-equiv-off-selftest

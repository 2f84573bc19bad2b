# Directed tests of the known misses (tests/known_misses), one result line per test

KNOWN_MISSES_DIR ?= $(BUILD)/known_misses
KNOWN_MISSES_TIMEOUT ?= 600
KNOWN_MISSES_BENCH := tests/known_misses/known_misses_tb.sv
KNOWN_MISSES_MODELS := sram_fault_pkg.sv bank_group_model_pkg.sv fakeram_256x128.sv

KNOWN_MISSES_BASE = $(RTL_ALL) $(addprefix tb/,$(KNOWN_MISSES_MODELS))
KNOWN_MISSES_FINAL = $(FINAL_SRC)/rtl/bank_group_pkg.sv \
  $(sort $(filter-out %/bank_group_pkg.sv,$(wildcard $(FINAL_SRC)/rtl/*.sv))) \
  $(addprefix $(FINAL_SRC)/tb/,$(KNOWN_MISSES_MODELS))

# A test passes only on its own PASS line. A crash, a time-out or a log
# without the line counts as a failure.
# $(call known_miss,sources,test,folder)
define known_miss
mkdir -p $(3); \
if timeout $(KNOWN_MISSES_TIMEOUT) $(call SIM_RUN,$(1) $(KNOWN_MISSES_BENCH),$(CELL_MODELS),known_misses_tb,+test=$(2)) \
    > $(3)/$(2).log 2>&1 && line=$$(grep -m1 '^RESULT $(2) ' $(3)/$(2).log); then \
  echo "$${line#RESULT }"; \
  case "$$line" in "RESULT $(2) PASS:"*) ;; *) failed=1 ;; esac; \
else \
  echo "$(2) FAIL: no result, see $(3)/$(2).log"; failed=1; \
fi
endef

known-misses:
	@test -n "$(CELL_MODELS)" || { echo "FAIL: no cell models beside $(ICG_MODEL)"; exit 1; }
	@failed=0; \
	$(call known_miss,$(KNOWN_MISSES_BASE),ce5_full_rate,$(KNOWN_MISSES_DIR)/base); \
	$(call known_miss,$(KNOWN_MISSES_BASE),two_flips,$(KNOWN_MISSES_DIR)/base); \
	test $$failed = 0

# Runs on the sources that make final-src has written, and never rewrites them
final-known-misses:
	@test -n "$(CELL_MODELS)" || { echo "FAIL: no cell models beside $(ICG_MODEL)"; exit 1; }
	@test -f $(FINAL_SRC)/applied || { echo "FAIL: no final sources in $(FINAL_SRC), run make final-src"; exit 1; }
	@failed=0; \
	$(call known_miss,$(KNOWN_MISSES_FINAL),ce5_full_rate,$(KNOWN_MISSES_DIR)/final); \
	$(call known_miss,$(KNOWN_MISSES_FINAL),two_flips,$(KNOWN_MISSES_DIR)/final); \
	test $$failed = 0

# Counter reads after a core reset, on both revisions
reset-counters: final-src
	@test -n "$(CELL_MODELS)" || { echo "FAIL: no cell models beside $(ICG_MODEL)"; exit 1; }
	@failed=0; \
	$(call known_miss,$(KNOWN_MISSES_BASE),counter_reset,$(KNOWN_MISSES_DIR)/base); \
	$(call known_miss,$(KNOWN_MISSES_FINAL),counter_reset,$(KNOWN_MISSES_DIR)/final); \
	$(call known_miss,$(KNOWN_MISSES_FINAL),scrub_reset,$(KNOWN_MISSES_DIR)/final); \
	test $$failed = 0

# Updates of two buckets in acceptance order, and updates behind joined lookups, on both revisions
update-order: final-src
	@test -n "$(CELL_MODELS)" || { echo "FAIL: no cell models beside $(ICG_MODEL)"; exit 1; }
	@failed=0; \
	$(call known_miss,$(KNOWN_MISSES_BASE),update_order,$(KNOWN_MISSES_DIR)/base); \
	$(call known_miss,$(KNOWN_MISSES_BASE),update_starvation,$(KNOWN_MISSES_DIR)/base); \
	$(call known_miss,$(KNOWN_MISSES_FINAL),update_order,$(KNOWN_MISSES_DIR)/final); \
	$(call known_miss,$(KNOWN_MISSES_FINAL),update_starvation,$(KNOWN_MISSES_DIR)/final); \
	test $$failed = 0

# Streams of lookups of flagged rows beside rebuilt lookups, a move and an insert, on both
# revisions
flagged-streams: final-src
	@test -n "$(CELL_MODELS)" || { echo "FAIL: no cell models beside $(ICG_MODEL)"; exit 1; }
	@failed=0; \
	$(call known_miss,$(KNOWN_MISSES_BASE),join_hold,$(KNOWN_MISSES_DIR)/base); \
	$(call known_miss,$(KNOWN_MISSES_BASE),starvation_rebuild,$(KNOWN_MISSES_DIR)/base); \
	$(call known_miss,$(KNOWN_MISSES_BASE),three_rows,$(KNOWN_MISSES_DIR)/base); \
	$(call known_miss,$(KNOWN_MISSES_FINAL),join_hold,$(KNOWN_MISSES_DIR)/final); \
	$(call known_miss,$(KNOWN_MISSES_FINAL),starvation_rebuild,$(KNOWN_MISSES_DIR)/final); \
	$(call known_miss,$(KNOWN_MISSES_FINAL),three_rows,$(KNOWN_MISSES_DIR)/final); \
	test $$failed = 0

# Parity-error bounds: a forced slot behind two errors, an insert behind three unrepaired
# rows, and a flagged row whose replay is never clean, on both revisions
parity-bounds: final-src
	@test -n "$(CELL_MODELS)" || { echo "FAIL: no cell models beside $(ICG_MODEL)"; exit 1; }
	@failed=0; \
	$(call known_miss,$(KNOWN_MISSES_BASE),forced_behind_errors,$(KNOWN_MISSES_DIR)/base); \
	$(call known_miss,$(KNOWN_MISSES_BASE),unrepaired_rows,$(KNOWN_MISSES_DIR)/base); \
	$(call known_miss,$(KNOWN_MISSES_BASE),flagged_replay_hold,$(KNOWN_MISSES_DIR)/base); \
	$(call known_miss,$(KNOWN_MISSES_FINAL),forced_behind_errors,$(KNOWN_MISSES_DIR)/final); \
	$(call known_miss,$(KNOWN_MISSES_FINAL),unrepaired_rows,$(KNOWN_MISSES_DIR)/final); \
	$(call known_miss,$(KNOWN_MISSES_FINAL),flagged_replay_hold,$(KNOWN_MISSES_DIR)/final); \
	test $$failed = 0

.PHONY: known-misses final-known-misses reset-counters update-order flagged-streams parity-bounds

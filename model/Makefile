# Murphi models of the bank_group scheduler

RUMUR ?= rumur
CC := gcc
CFLAGS ?= -O2 -mcx16
THREADS ?= 1
OUT ?= build

RUNS := messages pipeline_one_row pipeline_one_way pipeline_two_flips scrubber_two_rows scrubber_one_row
BROKEN := pipeline_rider_held

all: $(RUNS:%=$(OUT)/%.pass) $(BROKEN:%=$(OUT)/%.fails)

clean:
	rm -rf $(OUT)

.PHONY: all clean
.SECONDARY:

$(OUT):
	mkdir -p $@

# The pipeline at 2 rows and 2 ways runs far past five minutes, so it is checked
# once with one row and once with one way, the latter with inserts alone. Two flips
# fit only with one way and one update.
pipeline_one_row_SET := ROWS=1
pipeline_one_way_SET := WAYS=1 CLEARS=0
pipeline_two_flips_SET := WAYS=1 UPDATES=1 FLIPS=2
pipeline_rider_held_SET := $(pipeline_two_flips_SET) PREVIOUS_RULE=3
pipeline_rider_held_EXPECT := lookup compares a row that its replay did not read

# Other stall rules, each on the three pipeline sizes. Most fail, so run with -k.
STALL_RULES := 1 2 3 4 5 6 7
PIPELINE_SIZES := one_row one_way two_flips
STALL_RUNS := $(foreach rule,$(STALL_RULES),$(PIPELINE_SIZES:%=pipeline_%_rule$(rule)))

$(foreach rule,$(STALL_RULES),$(foreach size,$(PIPELINE_SIZES),\
  $(eval pipeline_$(size)_rule$(rule)_SET := $$(pipeline_$(size)_SET) STALL_RULE=$(rule))))

stall-rules: $(STALL_RUNS:%=$(OUT)/%.pass)

.PHONY: stall-rules

# Three lookups never make an overdue slot at the make's sizes, so these runs cut the
# urgent and overdue counts from 3 and 4 slots to 1 and 2.
DUE_RUNS := pipeline_one_row_due pipeline_one_way_due
pipeline_one_row_due_SET := $(pipeline_one_row_SET) URGENT_SLOTS=1 OVERDUE_SLOTS=2
pipeline_one_way_due_SET := $(pipeline_one_way_SET) URGENT_SLOTS=1 OVERDUE_SLOTS=2

due-slots: $(DUE_RUNS:%=$(OUT)/%.pass)

.PHONY: due-slots

set_constant = -e 's/^  $(word 1,$(subst =, ,$(1))): [0-9]*;/  $(word 1,$(subst =, ,$(1))): $(word 2,$(subst =, ,$(1)));/'

$(OUT)/pipeline_%.m: pipeline.m | $(OUT)
	sed $(foreach setting,$(pipeline_$*_SET),$(call set_constant,$(setting))) $< > $@

# The scrubber at full model size runs past five minutes too. The two-row run has both
# pipes and a rebuild but no slots of other traffic. The one-row run has two ways, one
# lookup and two slots of other traffic, enough to hold a repair write behind an update.
$(OUT)/scrubber_two_rows.m: scrubber.m | $(OUT)
	sed 's/^  FILLER_SLOTS: [0-9]*;/  FILLER_SLOTS: 0;/' $< > $@

$(OUT)/scrubber_one_row.m: scrubber.m | $(OUT)
	sed 's/^  ROWS: [0-9]*;/  ROWS: 1;/; s/^  WAYS: [0-9]*;/  WAYS: 2;/; s/^  LOOKUPS: [0-9]*;/  LOOKUPS: 1;/' $< > $@

$(OUT)/messages.m: messages.m | $(OUT)
	cp $< $@

# The pipeline clock rule is always enabled, so deadlock shows up as a broken wait bound.
$(OUT)/messages.c: DEADLOCK := stuck
$(OUT)/pipeline_%.c: DEADLOCK := off
$(OUT)/scrubber_%.c: DEADLOCK := off

# The scrubber runs are timed on one core.
$(OUT)/scrubber_%.c: THREADS := 1

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK) --counterexample-trace full --output $@ $<

$(OUT)/%.verifier: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(OUT)/%.pass: $(OUT)/%.verifier
	@echo "checking $*"
	@start=$$(date +%s); \
	if ./$< > $(OUT)/$*.log 2>&1; then \
	  echo "$*: $$(grep 'states,' $(OUT)/$*.log | grep -o '[0-9]* states'), $$(( $$(date +%s) - start )) s"; \
	  touch $@; \
	else \
	  grep -A 3 'error trace for' $(OUT)/$*.log; grep 'not hit' $(OUT)/$*.log; \
	  echo "$*: failed, full trace in $(OUT)/$*.log"; exit 1; \
	fi

# A model with a broken rule must fail, and on the property that the rule protects
$(OUT)/%.fails: $(OUT)/%.verifier
	@echo "checking that $* fails"
	@if ./$< > $(OUT)/$*.log 2>&1; then \
	  echo "$*: passed with a broken rule"; exit 1; \
	elif ! grep -q '$($*_EXPECT)' $(OUT)/$*.log; then \
	  grep -A 3 'error trace for' $(OUT)/$*.log; \
	  echo "$*: failed on another property, full trace in $(OUT)/$*.log"; exit 1; \
	else \
	  echo "$*: fails as it must ($($*_EXPECT))"; touch $@; \
	fi

# Flat timing of the routed bank group, included by the Makefile

FLAT_OUT ?= $(BUILD)/flat
FLAT_TOP_V ?= $(BUILD)/bank_group/9_eco.v
FLAT_TOP_SPEF ?= $(BUILD)/bank_group/9_eco.spef
FLAT_PAIR_V ?= $(BUILD)/bank_pair/9_eco.v
FLAT_PAIR_SPEF ?= $(BUILD)/bank_pair/9_eco.spef
FLAT_PARITY_V ?= $(BUILD)/parity_bank/9_eco.v
FLAT_PARITY_SPEF ?= $(BUILD)/parity_bank/9_eco.spef
# FLAT_NO_TOP_SPEF=1 times the top without parasitics. Its figures are labelled as not for
# sign-off, and it is meant only for work before the top is routed.
FLAT_NO_TOP_SPEF ?=
FLAT_MODES := func shift capture
FLAT_CORNERS := SS FF
FLAT_SESSIONS := $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(m)_$(c)))
FLAT_JOBS ?= 4
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 1800

ifneq ($(filter-out 1 2 3 4,$(FLAT_JOBS)),)
$(error FLAT_JOBS must be 1 to 4, not '$(FLAT_JOBS)')
endif

.PHONY: flat-timing flat-timing-selftest
flat-timing flat-timing-selftest: THREADS = $(FLAT_THREADS)

# $(call flat_session,MODE,CORNER,FOLDER,OVERRIDES): one session, with its log, run time and
# peak memory (KB) and exit code in FOLDER/MODE_CORNER.{log,time,rc}
flat_session = mkdir -p $(3) && rm -f $(3)/$(1)_$(2).summary && \
  env FLOW_LEVEL=bank_group FLOW_BUILD=$(BUILD) FLOW_PLATFORM=$(PLATFORM_DIR) FLAT_OUT=$(3) \
    FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_NO_TOP_SPEF=$(FLAT_NO_TOP_SPEF) \
    FLAT_TOP_V=$(FLAT_TOP_V) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PAIR_V=$(FLAT_PAIR_V) \
    FLAT_PAIR_SPEF=$(FLAT_PAIR_SPEF) FLAT_PARITY_V=$(FLAT_PARITY_V) FLAT_PARITY_SPEF=$(FLAT_PARITY_SPEF) $(4) \
    /usr/bin/time -f "%e %M" -o $(3)/$(1)_$(2).time timeout $(FLAT_TIMEOUT) $(PNR) flow/flat_timing.tcl \
    > $(3)/$(1)_$(2).log 2>&1; echo $$? > $(3)/$(1)_$(2).rc

flat-timing:
	@mkdir -p $(FLAT_OUT) && rm -f $(FLAT_OUT)/summary.txt $(addprefix $(FLAT_OUT)/,$(addsuffix .rc,$(FLAT_SESSIONS)))
	@printf '%s\n' $(FLAT_SESSIONS) | xargs -P $(FLAT_JOBS) -I{} bash -c \
	  'mode=$${0%_*}; corner=$${0#*_}; $(call flat_session,$${mode},$${corner},$(FLAT_OUT))' {}
	@ok=1; for session in $(FLAT_SESSIONS); do \
	  result=$$(cat $(FLAT_OUT)/$$session.summary 2>/dev/null) || result="$${session/_/ } FAIL: no result"; \
	  code=$$(cat $(FLAT_OUT)/$$session.rc 2>/dev/null || echo none); \
	  usage=$$(tail -1 $(FLAT_OUT)/$$session.time 2>/dev/null | awk 'NF == 2 { printf "%.0f s, peak %.2f GB", $$1, $$2 / 1048576 }'); \
	  case "$$result" in "$${session/_/ } PASS"*) [ "$$code" = 0 ] || { result="$$result (exit $$code)"; ok=0; } ;; \
	    *) result="$$result (exit $$code, log $(FLAT_OUT)/$$session.log)"; ok=0 ;; esac; \
	  echo "$$result; $${usage:-no time record}" | tee -a $(FLAT_OUT)/summary.txt; \
	done; [ $$ok = 1 ]

# Each broken input must stop the flat timing, for the reason given with it.
FLAT_SELFTEST := $(FLAT_OUT)/selftest
flat-timing-selftest:
	@rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)
	@head -c $$(( $$(stat -c %s $(FLAT_PARITY_SPEF)) / 2 )) $(FLAT_PARITY_SPEF) > $(FLAT_SELFTEST)/truncated.spef
	@awk 'NR > lines / 2 && previous == "*END" { exit } { print; previous = $$0 }' \
	  lines=$$(wc -l < $(FLAT_PARITY_SPEF)) $(FLAT_PARITY_SPEF) > $(FLAT_SELFTEST)/half_nets.spef
	@sed '0,/^\*I \*\([0-9]*\):A I/s//*I *\1:NOPIN I/' $(FLAT_PAIR_SPEF) > $(FLAT_SELFTEST)/stale_pair.spef
	@sed '/ clkbuf_/!s/_ASAP7_75t_SL /_ASAP7_75t_R /' $(FLAT_PARITY_V) > $(FLAT_SELFTEST)/slow_parity.v
	@ok=1; for case in \
	    "missing|input: $(FLAT_SELFTEST)/absent.spef (FLAT_PARITY_SPEF)|FLAT_PARITY_SPEF=$(FLAT_SELFTEST)/absent.spef" \
	    "truncated|spef: $(FLAT_SELFTEST)/truncated.spef does not end|FLAT_PARITY_SPEF=$(FLAT_SELFTEST)/truncated.spef" \
	    "half_nets|annotation: |FLAT_PARITY_SPEF=$(FLAT_SELFTEST)/half_nets.spef" \
	    "stale_pair|spef: $(FLAT_SELFTEST)/stale_pair.spef -path u_pair0:|FLAT_PAIR_SPEF=$(FLAT_SELFTEST)/stale_pair.spef" \
	    "slow_parity|setup: negative slack|FLAT_PARITY_V=$(FLAT_SELFTEST)/slow_parity.v" \
	    "no_top_spef|input: $(FLAT_SELFTEST)/absent.spef (FLAT_TOP_SPEF)|FLAT_NO_TOP_SPEF= FLAT_TOP_SPEF=$(FLAT_SELFTEST)/absent.spef"; do \
	  IFS='|' read -r name expected overrides <<< "$$case"; folder=$(FLAT_SELFTEST)/$$name; \
	  $(call flat_session,func,SS,$$folder,$$overrides); \
	  if [ "$$(cat $$folder/func_SS.rc)" != 0 ] && grep -qF "FLAT-FAIL(func_SS) $$expected" $$folder/func_SS.log; then \
	    echo "SELFTEST ok: $$name stops the flat timing:"; grep -m1 "^FLAT-FAIL" $$folder/func_SS.log | cut -c1-200; \
	  else echo "SELFTEST FAIL: $$name was not stopped by '$$expected' (exit $$(cat $$folder/func_SS.rc), $$folder/func_SS.log)"; ok=0; fi; \
	done; [ $$ok = 1 ]

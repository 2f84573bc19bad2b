# Target figures that sign-off does not measure

BUILD ?= build
TARGETS_BENCH ?= $(BUILD)/signoff/bank_group/report.json
TARGETS_FLAGS ?=

.PHONY: targets targets-selftest

# Routed DEFs, partition views and sign-off reports of every level. The CI bench's figures
# can stand in with TARGETS_BENCH=$(BUILD)/ci/bench/report.json.
targets:
	@mkdir -p $(BUILD)
	timeout 1200 python3 scripts/targets.py --build $(BUILD) --bench $(TARGETS_BENCH) --out $(BUILD)/targets.txt $(TARGETS_FLAGS)

# Every broken case must fail, and the good one must pass.
targets-selftest:
	timeout 900 python3 scripts/targets.py --selftest tests/cases/targets

# Scan shift and reset X checks in the four-state simulator

SCAN_DIR ?= $(BUILD)/scan
RESET_DIR ?= $(BUILD)/reset
CHECK_TIMEOUT ?= 1200

CELL_MODELS = $(wildcard $(dir $(ICG_MODEL))asap7sc7p5t_*.v)
SRAM_MODEL := tb/sram_fault_pkg.sv tb/fakeram_256x128.sv

# Stop early when the simulator's gate options or the cell models are missing
define gate_sim_ready
@test -n "$(SIM_GATE_FLAGS)" || { echo "FAIL: SIM_GATE_FLAGS, the simulator's gate-level options, is not set"; exit 1; }
@test -n "$(CELL_MODELS)" || { echo "FAIL: no cell models beside $(ICG_MODEL)"; exit 1; }
endef

# $(call run_sim,files,top,log)
define run_sim
{ timeout $(CHECK_TIMEOUT) $(call SIM_RUN,$(1),$(CELL_MODELS),$(2),$(SIM_GATE_FLAGS)) > $(3) 2>&1 \
  || { tail -20 $(3); echo "FAIL: simulation of $(2) ended with an error, see $(3)"; false; }; }
endef

# Scan shift
SCAN_NETLIST_bank_pair ?= $(BUILD)/bank_pair/9_eco.v
SCAN_NETLIST_parity_bank ?= $(BUILD)/parity_bank/9_eco.v
SCAN_NETLIST_bank_group ?= $(BUILD)/bank_group/9_eco.v
SCAN_CHAINS_bank_pair ?= $(BUILD)/bank_pair/scan_chains.txt
SCAN_CHAINS_parity_bank ?= $(BUILD)/parity_bank/scan_chains.txt
SCAN_CHAINS_bank_group ?= $(BUILD)/bank_group/scan_chains.txt
SCAN_PARTITIONS_bank_group = $(foreach p,$(PARTITIONS),--partition $(p):$(SCAN_NETLIST_$(p)):$(SCAN_CHAINS_$(p)))

# $(call scan_steps,level,netlist,folder)
define scan_steps
python3 scripts/scan_sim.py prepare --level $(1) --netlist $(2) --chains $(SCAN_CHAINS_$(1)) $(SCAN_PARTITIONS_$(1)) --work $(3) \
  && $(call run_sim,-f $(3)/netlists.f $(SRAM_MODEL) $(3)/scan_tb.sv,scan_tb,$(3)/sim.log) \
  && python3 scripts/scan_sim.py check --expect $(3)/expect.json --log $(3)/sim.log
endef

$(addprefix scan-,$(LEVELS)): scan-%:
	$(gate_sim_ready)
	$(call scan_steps,$*,$(SCAN_NETLIST_$*),$(SCAN_DIR)/$*)

# A pair netlist whose chain 1 skips a stage must fail in the simulation, not only in the trace.
SCAN_SELFTEST_DIR = $(SCAN_DIR)/selftest
scan-selftest:
	$(gate_sim_ready)
	@mkdir -p $(SCAN_SELFTEST_DIR)
	python3 scripts/scan_sim.py break-chain --netlist $(SCAN_NETLIST_bank_pair) --chain 1 \
	  --out $(SCAN_SELFTEST_DIR)/bank_pair_broken.v
	@if ( $(call scan_steps,bank_pair,$(SCAN_SELFTEST_DIR)/bank_pair_broken.v,$(SCAN_SELFTEST_DIR)/bank_pair) ) \
	    > $(SCAN_SELFTEST_DIR)/run.log 2>&1; then \
	  echo "SELFTEST FAIL: the broken chain passed"; exit 1; fi
	@grep 'SCAN FAIL' $(SCAN_SELFTEST_DIR)/run.log
	@if grep -q 'SCAN FAIL chain [^1]' $(SCAN_SELFTEST_DIR)/run.log \
	    || ! grep -q 'SCAN FAIL chain 1: .*mismatches at scan_out' $(SCAN_SELFTEST_DIR)/run.log \
	    || ! grep -q 'SCAN FAIL chain 1: length seen [0-9]*, report' $(SCAN_SELFTEST_DIR)/run.log; then \
	  echo "SELFTEST FAIL: the run did not fail on chain 1 alone, see $(SCAN_SELFTEST_DIR)/run.log"; exit 1; fi
	@echo "SELFTEST ok: the simulation rejects the broken chain"

.PHONY: $(addprefix scan-,$(LEVELS)) scan-selftest

# Reset X check on the RTL and on the synthesized netlists, partitions as cells of the top
RESET_NETLIST_bank_group ?= $(BUILD)/bank_group/synth.v
RESET_NETLIST_bank_pair ?= $(BUILD)/bank_pair/synth.v
RESET_NETLIST_parity_bank ?= $(BUILD)/parity_bank/synth.v
RESET_FILES := -f tests/reset/files.f $(SRAM_MODEL)

# $(call reset_gates,top netlist,folder)
define reset_gates
mkdir -p $(2) \
  && python3 scripts/scan_sim.py copy --netlist $(1) --out $(2)/bank_group.v \
  && python3 scripts/scan_sim.py copy --netlist $(RESET_NETLIST_bank_pair) --out $(2)/bank_pair.v \
  && python3 scripts/scan_sim.py copy --netlist $(RESET_NETLIST_parity_bank) --out $(2)/parity_bank.v \
  && $(call run_sim,$(2)/bank_group.v $(2)/bank_pair.v $(2)/parity_bank.v $(RESET_FILES),reset_tb,$(2)/sim.log) \
  && grep '^RESET' $(2)/sim.log | tail -3 && grep -q '^RESET PASS' $(2)/sim.log
endef

reset-xcheck:
	$(gate_sim_ready)
	@mkdir -p $(RESET_DIR)/rtl
	$(call run_sim,$(RTL_ALL) $(RESET_FILES),reset_tb,$(RESET_DIR)/rtl/sim.log)
	@grep '^RESET' $(RESET_DIR)/rtl/sim.log | tail -3; grep -q '^RESET PASS' $(RESET_DIR)/rtl/sim.log
	$(call reset_gates,$(RESET_NETLIST_bank_group),$(RESET_DIR)/gates)

# The register behind lookup0_result_valid keeps its unknown start value in a copy of the top.
RESET_SELFTEST_DIR = $(RESET_DIR)/selftest
reset-xcheck-selftest:
	$(gate_sim_ready)
	@mkdir -p $(RESET_SELFTEST_DIR)
	python3 scripts/scan_sim.py break-reset --netlist $(RESET_NETLIST_bank_group) --port lookup0_result_valid \
	  --out $(RESET_SELFTEST_DIR)/bank_group_broken.v
	@if ( $(call reset_gates,$(RESET_SELFTEST_DIR)/bank_group_broken.v,$(RESET_SELFTEST_DIR)/gates) ) \
	    > $(RESET_SELFTEST_DIR)/run.log 2>&1; then \
	  echo "SELFTEST FAIL: the register without reset passed"; exit 1; fi
	@grep -m3 'RESET FAIL' $(RESET_SELFTEST_DIR)/run.log || true
	@if grep 'RESET FAIL' $(RESET_SELFTEST_DIR)/run.log | grep -v 'lookup0_result_valid\|unknown values' | grep -q . \
	    || ! grep -q 'RESET FAIL lookup0_result_valid is x' $(RESET_SELFTEST_DIR)/run.log; then \
	  echo "SELFTEST FAIL: the run did not fail on lookup0_result_valid alone, see $(RESET_SELFTEST_DIR)/run.log"; exit 1; fi
	@echo "SELFTEST ok: the reset check rejects the register without reset"

.PHONY: reset-xcheck reset-xcheck-selftest

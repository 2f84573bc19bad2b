# bank_group: constraints, synthesis and placement flow.
#
#   make synth-LEVEL      the gate netlist of one level (bank_pair, parity_bank, bank_group)
#   make place-LEVEL      floorplan, scan swap, global placement, scan stitch, detailed placement
#   make views-LEVEL      a partition's LEF and Liberty views (one session per corner)
#   make equiv-LEVEL    the placed, stitched netlist against the RTL
#   make check-LEVEL      scripts/check_floorplan.py on the placed level
#   make ci-place         bank_pair through global placement, failing on any flow fault
#   make check-selftest   shows that check_floorplan catches the bad case in tests/cases/
#   make ci-gates-selftest  shows that the ci-place gates catch each planted fault
#   make all              every level placed and checked
#
# Every stage reruns only when the content of its inputs changes: inputs are compared by
# their MD5 sums (build/.hash/...), not by dates.  Build outputs go under build/ (a link to
# /var/cache/bank_group_build), never into git.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEVELS := bank_pair parity_bank bank_group
PARTITIONS := bank_pair parity_bank

# RTL: the package first.  RTL_DIR (or RTL_DIR_<level> for one level) may point at a
# stand-in during flow development; by default rtl/.
RTL_DIR ?= rtl
PKG_FILE = rtl/bank_group_pkg.sv
rtl_dir = $(or $(RTL_DIR_$(1)),$(RTL_DIR))
rtl_src = $(PKG_FILE) $(sort $(filter-out %/bank_group_pkg.sv,$(wildcard $(call rtl_dir,$(1))/*.sv)))
RTL_SRC = $(call rtl_src,$*)

# Slow-corner Liberty for synthesis, mixed Vt (the share of SLVT is held by leak_price and
# checked by scripts/check_floorplan.py).
VTS := R L SL
VT_LIBS = $(foreach c,$(1),$(foreach v,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(v)_$(c)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(v)_$(c)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(v)_$(c)_nldm_211120.lib.gz \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(v)_$(c)_nldm_*.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(v)_$(c)_nldm_220123.lib))
SS_LIBS := $(call VT_LIBS,SS)
MACRO_LIB := $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Cells no level uses: the platform's congested small cells, flops without a scan twin,
# scan flops (the flow swaps them in after the floorplan) and inferred clock gates (the RTL
# instantiates its own, module clock_gate).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
LEAK_PRICE ?= 0.2

# Hashes: build/.hash/PATH.md5 changes only when PATH's content does.
H = $(BUILD)/.hash
hashes = $(addprefix $(H)/,$(addsuffix .md5,$(1)))
HASH_CMD = @mkdir -p $(dir $@); s=$$(md5sum < $< | cut -d' ' -f1); \
	  if [ "$$(cat $@ 2>/dev/null)" != "$$s" ]; then echo $$s > $@; fi
$(H)/%.md5: % FORCE
	$(HASH_CMD)
# Build products get explicit hash rules (make applies a pattern rule once per chain).
BUILT = $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth.v $(foreach s,1_floorplan 2_scan 3_gplace 4_stitch 5_dplace,$(BUILD)/$(l)/$(s).odb) $(BUILD)/$(l)/5_dplace.def) \
  $(foreach p,$(PARTITIONS),$(BUILD)/views/$(p).lef $(foreach c,SS TT FF,$(BUILD)/views/$(p)_$(c).lib))
define hash_rule
$$(H)/$(1).md5: $(1) FORCE
	$$(HASH_CMD)
endef
$(foreach f,$(BUILT),$(eval $(call hash_rule,$(f))))
FORCE:
.PHONY: FORCE

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) flow/plan.json $(PNR_EXTRAS)
FLOW_DEPS = $(FLOW_LIB) $(wildcard flow/$(1)/*.tcl) constraints/$(1).sdc tools/tools.mk

.PHONY: all ci-place ci-gates-selftest check-selftest $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
  $(addprefix views-,$(PARTITIONS)) $(addprefix equiv-,$(LEVELS)) $(addprefix check-,$(LEVELS))

all: $(addprefix check-,$(LEVELS))

# ---------------------------------------------------------------- synthesis
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v ; @cat $(BUILD)/$*/synth_results.txt

# The top reads the partitions' slow views, so its synthesis times the flag paths through them.
SYNTH_MACROS_bank_pair := $(MACRO_LIB)
SYNTH_MACROS_parity_bank := $(MACRO_LIB)
SYNTH_MACROS_bank_group = $(foreach p,$(PARTITIONS),$(BUILD)/views/$(p)_SS.lib)

.SECONDEXPANSION:
$(BUILD)/%/synth.v: $$(call hashes,$$(call rtl_src,$$*) tools/synth.tcl constraints/$$*.sdc tools/tools.mk $$(SYNTH_MACROS_$$*))
	@mkdir -p $(@D)
	$(SYNTH) top=$* rtl="$(call rtl_src,$*)" sdc=constraints/$*.sdc out=$(@D) \
	  libs="$(SS_LIBS)" macros="$(SYNTH_MACROS_$*)" lefs="$(TECH_LEF) $(CELL_LEFS)" \
	  dont_use="$(DONT_USE)" threads=$(THREADS) leak_price=$(LEAK_PRICE) \
	  2>&1 | tee $(@D)/synth.log

# ---------------------------------------------------------------- placement stages
# Each stage: flow/stages/STAGE.tcl, with the level's own hooks flow/LEVEL/*.tcl.
STAGES := 1_floorplan 2_scan 3_gplace 4_stitch 5_dplace
PREV_2_scan := 1_floorplan
PREV_3_gplace := 2_scan
PREV_4_stitch := 3_gplace
PREV_5_dplace := 4_stitch
# The top places the partitions by their views.
VIEWS_bank_group = $(foreach p,$(PARTITIONS),$(BUILD)/views/$(p).lef $(BUILD)/views/$(p)_SS.lib)

define pnr_env
FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_BUILD=$(BUILD) FLOW_PLATFORM=$(PLATFORM_DIR) \
FLOW_THREADS=$(THREADS) FLOW_EXTRAS=$(PNR_EXTRAS)
endef

$(BUILD)/%/1_floorplan.odb: $$(call hashes,$(BUILD)/$$*/synth.v $$(call FLOW_DEPS,$$*) flow/stages/1_floorplan.tcl $$(VIEWS_$$*))
	$(call pnr_env,$*,1_floorplan) $(PNR) flow/stages/1_floorplan.tcl 2>&1 | tee $(BUILD)/$*/1_floorplan.log

define stage_rule
$$(BUILD)/%/$(1).odb: $$$$(call hashes,$$(BUILD)/$$$$*/$$(PREV_$(1)).odb $$$$(call FLOW_DEPS,$$$$*) flow/stages/$(1).tcl)
	$$(call pnr_env,$$*,$(1)) $$(PNR) flow/stages/$(1).tcl 2>&1 | tee $$(BUILD)/$$*/$(1).log
endef
$(foreach s,2_scan 3_gplace 4_stitch 5_dplace,$(eval $(call stage_rule,$(s))))

$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/5_dplace.odb $(BUILD)/%/placed.png $(BUILD)/%/5_dplace_func.rpt
	@head -20 $(BUILD)/$*/5_dplace.rpt; head -4 $(BUILD)/$*/5_dplace_func.rpt

# The placed level timed in signoff's functional mode (the flow times its own, scan_en free).
$(BUILD)/%/5_dplace_func.rpt: $$(call hashes,$(BUILD)/$$*/5_dplace.odb flow/stages/report.tcl constraints/$$*.sdc)
	$(call pnr_env,$*,report) REPORT_MODE=func $(PNR) flow/stages/report.tcl > $(BUILD)/$*/report_func.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/report_func.log; exit 1; }

# Each stage writes its DEF beside its database.
$(BUILD)/%/5_dplace.def: $(BUILD)/%/5_dplace.odb ; @test -f $@
$(BUILD)/%/3_gplace.def: $(BUILD)/%/3_gplace.odb ; @test -f $@

# Picture of the placed level: OpenROAD reads the DEF.
$(BUILD)/%/placed.png: $$(call hashes,$(BUILD)/$$*/5_dplace.def flow/picture.tcl)
	FLOW_LEVEL=$* FLOW_BUILD=$(BUILD) FLOW_PLATFORM=$(PLATFORM_DIR) $(PICTURE) flow/picture.tcl 2>&1 | tail -5

# ---------------------------------------------------------------- partition views
# LEF abstract and one Liberty view per corner, each from its own session, from the SDC
# without set_driving_cell.
VIEW_CORNERS := SS TT FF
$(addprefix views-,$(PARTITIONS)): views-%: $(BUILD)/views/%.lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/views/%_$(c).lib) ;
$(BUILD)/views/%.lef: $$(call hashes,$(BUILD)/$$*/5_dplace.odb flow/stages/views.tcl $$(call FLOW_DEPS,$$*))
	@mkdir -p $(@D)
	$(call pnr_env,$*,views) VIEW_KIND=lef $(PNR) flow/stages/views.tcl 2>&1 | tee $(BUILD)/$*/views_lef.log
define view_rule
$$(BUILD)/views/$(1)_$(2).lib: $$$$(call hashes,$$(BUILD)/$(1)/5_dplace.odb flow/stages/views.tcl $$$$(call FLOW_DEPS,$(1)))
	@mkdir -p $$(@D)
	$$(call pnr_env,$(1),views) VIEW_KIND=lib VIEW_CORNER=$(2) $$(PNR) flow/stages/views.tcl 2>&1 | tee $$(BUILD)/$(1)/views_$(2).log
endef
$(foreach p,$(PARTITIONS),$(foreach c,$(VIEW_CORNERS),$(eval $(call view_rule,$(p),$(c)))))

# ---------------------------------------------------------------- checks
$(addprefix check-,$(LEVELS)): check-%: $(BUILD)/%/5_dplace.odb
	python3 scripts/check_floorplan.py --level $* --build $(BUILD)

# The check's own test: a small bad case that it must reject.
check-selftest:
	python3 scripts/check_floorplan.py --selftest tests/cases

# CI: bank_pair through global placement; fails on an unconstrained endpoint, a constraint
# that matches nothing (in any mode), an illegal macro or an unconnected supply
# (flow/stages/gates.tcl, one session a mode), then on the floorplan's own checks.
GATE_MODES := func shift capture flow
ci-place: $(BUILD)/bank_pair/3_gplace.odb
	for m in $(GATE_MODES); do \
	  $(call pnr_env,bank_pair,gates) GATE_STAGE=3_gplace GATE_MODE=$$m $(PNR) flow/stages/gates.tcl \
	    > $(BUILD)/bank_pair/gates_$$m.log 2>&1 || { grep -E 'GATE-FAIL|FLOW-FAIL|Error' $(BUILD)/bank_pair/gates_$$m.log; exit 1; }; \
	  grep 'flow(' $(BUILD)/bank_pair/gates_$$m.log; \
	done
	python3 scripts/check_floorplan.py --level bank_pair --build $(BUILD) --stage 3_gplace

# The gates' own test: each planted fault must stop them (tests/cases/ci_gates/README.rst).
ci-gates-selftest: $(BUILD)/bank_pair/3_gplace.odb
	@ok=1; for f in sdc:tests/cases/ci_gates/bad_pair.sdc: constrained:tests/cases/ci_gates/bad_pair.sdc: \
	                macro::macro supply::supply; do \
	  name=$${f%%:*}; rest=$${f#*:}; sdc=$${rest%%:*}; brk=$${rest#*:}; log=$(BUILD)/bank_pair/gates_selftest_$$name.log; \
	  env $(call pnr_env,bank_pair,gates) GATE_STAGE=3_gplace GATE_MODE=func \
	     $${sdc:+GATE_SDC=$$sdc} $${brk:+GATE_BREAK=$$brk} $(PNR) flow/stages/gates.tcl > $$log 2>&1; \
	  if [ $$? != 0 ] && grep -q "GATE-FAIL $$name" $$log; then \
	    echo "SELFTEST ok: the $$name fault stops the gates:"; grep -m2 "GATE-FAIL $$name" $$log | cut -c1-160; \
	  else echo "SELFTEST FAIL: the gates missed the $$name fault"; ok=0; fi; \
	done; [ $$ok = 1 ]

# ---------------------------------------------------------------- equivalence
# EQ_STAGE picks the database (CI proves the globally placed bank_pair).
EQ_STAGE ?= 5_dplace
$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/$(EQ_STAGE).odb
	EQ_STAGE=$(EQ_STAGE) LEVEL=$* BUILD=$(BUILD) RTL_SRC="$(call rtl_src,$*)" SS_LIBS="$(SS_LIBS)" MACRO_LIB="$(MACRO_LIB)" \
	  EQ_REF="$(EQ_REF)" EQ="$(EQ)" THREADS=$(THREADS) PNR="$(PNR)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  bash tools/equiv.sh

# ---------------------------------------------------------------- simulation and models
ICG_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_ALL = $(call rtl_src,bank_group)
TEST ?= workload

# One run of the bench in the four-state simulator
sim-4state:
	$(call SIM_RUN,$(RTL_ALL) -f tb/files.f,$(ICG_MODEL),bank_group_tb,+test=$(TEST))

# Protocol models; outside CI, they need the rumur package
model:
	$(MAKE) -C model

# ---------------------------------------------------------------- sign-off
SIGNOFF_JOBS ?= 8

# Constraints and taps of each level before routing
early-bank_pair: $(BUILD)/bank_pair/3_gplace.def
	signoff run signoff/bank_pair.toml --early $< --out $(BUILD)/early/bank_pair -j $(SIGNOFF_JOBS)
early-parity_bank: $(BUILD)/parity_bank/synth.v
	signoff run signoff/parity_bank.toml --early $< --out $(BUILD)/early/parity_bank -j $(SIGNOFF_JOBS)
early-bank_group: $(BUILD)/bank_group/synth.v
	signoff run signoff/bank_group.toml --early $< --out $(BUILD)/early/bank_group -j $(SIGNOFF_JOBS)

# Lock, design, bench, coverage and mutants of the RTL
bench:
	signoff run signoff/bank_group.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/bench -j $(SIGNOFF_JOBS)

# ---------------------------------------------------------------- CI
# Each step is run even after a failure; the closing line counts them.
CI_STEPS := bench ci-place ci-gates-selftest check-selftest equiv-bank_pair early-bank_pair early-parity_bank early-bank_group
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step EQ_STAGE=3_gplace; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "CI step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

.PHONY: sim-4state model early-bank_pair early-parity_bank early-bank_group bench ci

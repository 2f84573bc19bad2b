# Build outputs go under build/, a link to /var/cache/bank_group_build.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# Open tools: pictures by OpenROAD from the DEF, stream-out by KLayout
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
GDS_MERGE = QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEVELS := bank_pair parity_bank bank_group
PARTITIONS := bank_pair parity_bank

# RTL, package first. RTL_DIR or RTL_DIR_<level> may point at a stand-in.
RTL_DIR ?= rtl
PKG_FILE ?= rtl/bank_group_pkg.sv
rtl_dir = $(or $(RTL_DIR_$(1)),$(RTL_DIR))
rtl_src = $(PKG_FILE) $(sort $(filter-out %/bank_group_pkg.sv,$(wildcard $(call rtl_dir,$(1))/*.sv)))
RTL_SRC = $(call rtl_src,$*)

# Slow corner, mixed Vt
VTS := R L SL
VT_LIBS = $(foreach c,$(1),$(foreach v,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(v)_$(c)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(v)_$(c)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(v)_$(c)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(v)_$(c)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(v)_$(c)_nldm_220123.lib))
SS_LIBS := $(call VT_LIBS,SS)
MACRO_LIB := $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Cells no level uses. The scan flops are swapped in after the floorplan, and the RTL
# instantiates its own clock gates.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
LEAK_PRICE ?= 0.2

# A stage reruns only when the content of an input changes: build/.hash/PATH.md5 is
# rewritten only when PATH's MD5 differs.
H = $(BUILD)/.hash
hashes = $(addprefix $(H)/,$(addsuffix .md5,$(1)))
HASH_CMD = @mkdir -p $(dir $@); s=$$(md5sum < $< | cut -d' ' -f1); \
	  if [ "$$(cat $@ 2>/dev/null)" != "$$s" ]; then echo $$s > $@; fi
$(H)/%.md5: % FORCE
	$(HASH_CMD)
# Build products get explicit hash rules, because make applies a pattern rule once per chain.
BUILT = $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth.v $(foreach s,1_floorplan 2_scan 3_gplace 4_stitch 5_dplace 6_cts 7_groute 8_route 9_eco,$(BUILD)/$(l)/$(s).odb) \
    $(BUILD)/$(l)/5_dplace.def $(BUILD)/$(l)/9_eco.def $(BUILD)/$(l)/9_eco.gds) \
  $(foreach p,$(PARTITIONS),$(BUILD)/views/$(p).lef $(foreach c,SS TT FF,$(BUILD)/views/$(p)_$(c).lib))
define hash_rule
$$(H)/$(1).md5: $(1) FORCE
	$$(HASH_CMD)
endef
$(foreach f,$(BUILT),$(eval $(call hash_rule,$(f))))
FORCE:
.PHONY: FORCE

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) flow/plan.json $(PNR_EXTRAS)
# A level's hooks (flow/LEVEL/*.tcl) count for every stage, except its routed stage's eco.tcl,
# which only 9_eco sources.
FLOW_DEPS = $(FLOW_LIB) $(filter-out flow/$(1)/eco.tcl,$(wildcard flow/$(1)/*.tcl)) constraints/$(1).sdc tools/tools.mk $(FLOW_EXTRA_DEPS)
HOOK_DEPS = $(if $(filter 9_eco,$(2)),$(wildcard flow/$(1)/eco.tcl))

.PHONY: all ci-place ci-gates-selftest check-selftest $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
  $(addprefix views-,$(PARTITIONS)) $(addprefix equiv-,$(LEVELS)) $(addprefix check-,$(LEVELS))

all: $(addprefix check-,$(LEVELS))

# Synthesis
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v ; @cat $(BUILD)/$*/synth_results.txt

# Constraints for synthesis alone, per level: none in the base revision (final.mk sets the
# final top's).
SYNTH_EXTRA_SDC_bank_pair ?=
SYNTH_EXTRA_SDC_parity_bank ?=
SYNTH_EXTRA_SDC_bank_group ?= constraints/bank_group_synth.sdc

# The top reads the partitions' slow views, so that it times the flag paths through them.
SYNTH_MACROS_bank_pair := $(MACRO_LIB)
SYNTH_MACROS_parity_bank := $(MACRO_LIB)
SYNTH_MACROS_bank_group = $(foreach p,$(PARTITIONS),$(BUILD)/views/$(p)_SS.lib)

.SECONDEXPANSION:
$(BUILD)/%/synth.v: $$(call hashes,$$(call rtl_src,$$*) tools/synth.tcl constraints/$$*.sdc tools/tools.mk $$(SYNTH_MACROS_$$*) $$(SYNTH_EXTRA_SDC_$$*))
	@mkdir -p $(@D)
	$(SYNTH) top=$* rtl="$(call rtl_src,$*)" sdc=constraints/$*.sdc out=$(@D) $(if $(SYNTH_EXTRA_SDC_$*),extra_sdc="$(SYNTH_EXTRA_SDC_$*)") \
	  libs="$(SS_LIBS)" macros="$(SYNTH_MACROS_$*)" lefs="$(TECH_LEF) $(CELL_LEFS)" \
	  dont_use="$(DONT_USE)" threads=$(THREADS) leak_price=$(LEAK_PRICE) \
	  2>&1 | tee $(@D)/synth.log

# Layout stages
STAGES := 1_floorplan 2_scan 3_gplace 4_stitch 5_dplace 6_cts 7_groute 8_route 9_eco
PREV_2_scan := 1_floorplan
PREV_3_gplace := 2_scan
PREV_4_stitch := 3_gplace
PREV_5_dplace := 4_stitch
PREV_6_cts := 5_dplace
PREV_7_groute := 6_cts
PREV_8_route := 7_groute
PREV_9_eco := 8_route
# Partition views of the top
VIEWS_bank_group = $(foreach p,$(PARTITIONS),$(BUILD)/views/$(p).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/views/$(p)_$(c).lib))

define pnr_env
FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_BUILD=$(BUILD) FLOW_PLATFORM=$(PLATFORM_DIR) \
FLOW_THREADS=$(THREADS) FLOW_EXTRAS=$(PNR_EXTRAS)
endef

$(BUILD)/%/1_floorplan.odb: $$(call hashes,$(BUILD)/$$*/synth.v $$(call FLOW_DEPS,$$*) flow/stages/1_floorplan.tcl $$(VIEWS_$$*))
	$(call pnr_env,$*,1_floorplan) $(PNR) flow/stages/1_floorplan.tcl 2>&1 | tee $(BUILD)/$*/1_floorplan.log

define stage_rule
$$(BUILD)/%/$(1).odb: $$$$(call hashes,$$(BUILD)/$$$$*/$$(PREV_$(1)).odb $$$$(call FLOW_DEPS,$$$$*) $$$$(call HOOK_DEPS,$$$$*,$(1)) flow/stages/$(1).tcl)
	$$(call pnr_env,$$*,$(1)) $$(PNR) flow/stages/$(1).tcl 2>&1 | tee $$(BUILD)/$$*/$(1).log
endef
$(foreach s,$(filter-out 1_floorplan,$(STAGES)),$(eval $(call stage_rule,$(s))))

$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/5_dplace.odb $(BUILD)/%/placed.png $(BUILD)/%/5_dplace_func.rpt
	@head -20 $(BUILD)/$*/5_dplace.rpt; head -4 $(BUILD)/$*/5_dplace_func.rpt

# Placed level in sign-off's functional mode
$(BUILD)/%/5_dplace_func.rpt: $$(call hashes,$(BUILD)/$$*/5_dplace.odb flow/stages/report.tcl constraints/$$*.sdc)
	$(call pnr_env,$*,report) REPORT_MODE=func $(PNR) flow/stages/report.tcl > $(BUILD)/$*/report_func.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/report_func.log; exit 1; }

# DEF beside each database
$(BUILD)/%/5_dplace.def: $(BUILD)/%/5_dplace.odb ; @test -f $@
$(BUILD)/%/3_gplace.def: $(BUILD)/%/3_gplace.odb ; @test -f $@

# Pictures
$(BUILD)/%/placed.png: $$(call hashes,$(BUILD)/$$*/5_dplace.def flow/picture.tcl)
	FLOW_LEVEL=$* FLOW_BUILD=$(BUILD) FLOW_PLATFORM=$(PLATFORM_DIR) $(PICTURE) flow/picture.tcl 2>&1 | tail -5

# Routing and stream-out
$(addprefix route-,$(LEVELS)): route-%: $(BUILD)/%/9_eco.gds $(BUILD)/%/routed.png
	@head -24 $(BUILD)/$*/9_eco.rpt

$(BUILD)/%/9_eco.def: $(BUILD)/%/9_eco.odb ; @test -f $@

$(BUILD)/%/routed.png: $$(call hashes,$(BUILD)/$$*/9_eco.def flow/picture.tcl)
	FLOW_LEVEL=$* FLOW_BUILD=$(BUILD) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_PICTURE_STAGE=9_eco $(PICTURE) flow/picture.tcl 2>&1 | tail -5

# The README's picture: the routed top, 1,200 pixels wide
README_PICTURE := doc/images/bank_group_routed.png
README_PICTURE_FROM ?= $(BUILD)
readme-picture: $(README_PICTURE_FROM)/bank_group/9_eco.def flow/picture.tcl
	rm -f $(README_PICTURE)
	FLOW_LEVEL=bank_group FLOW_BUILD=$(README_PICTURE_FROM) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_PICTURE_STAGE=9_eco \
	  FLOW_PICTURE_WIDTH=1200 FLOW_PICTURE_OUT=$(README_PICTURE) $(PICTURE) flow/picture.tcl 2>&1 | tail -5
	@test -s $(README_PICTURE) || { echo "readme-picture: $(README_PICTURE) was not drawn"; exit 1; }
	@file $(README_PICTURE)

# The SRAM has no layout and stays a black box.
CELL_GDS := $(foreach v,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)
BLOCK_GDS_bank_group = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/9_eco.gds)
BLOCK_LEFS_bank_group = $(foreach p,$(PARTITIONS),$(BUILD)/views/$(p).lef)
$(BUILD)/%/9_eco.gds: $$(call hashes,$(BUILD)/$$*/9_eco.def flow/gds.py $$(BLOCK_GDS_$$*))
	$(GDS_MERGE) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(BUILD)/$*/9_eco.def -rd top=$* \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(BLOCK_LEFS_$*)" -rd cells="$(CELL_GDS)" \
	  -rd blocks="$(BLOCK_GDS_$*)" -rd allow_empty='fakeram_.*' -rd out=$@ 2>&1 | tee $(BUILD)/$*/gds.log

# Partition views. Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
VIEW_CORNERS := SS TT FF
$(addprefix views-,$(PARTITIONS)): views-%: $(BUILD)/views/%.lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/views/%_$(c).lib) ;
$(BUILD)/views/%.lef: $$(call hashes,$(BUILD)/$$*/9_eco.odb flow/stages/views.tcl)
	@mkdir -p $(@D)
	$(call pnr_env,$*,views) VIEW_KIND=lef $(PNR) flow/stages/views.tcl 2>&1 | tee $(BUILD)/$*/views_lef.log
define view_rule
$$(BUILD)/views/$(1)_$(2).lib: $$$$(call hashes,$$(BUILD)/$(1)/9_eco.odb flow/stages/views.tcl)
	@mkdir -p $$(@D)
	$$(call pnr_env,$(1),views) VIEW_KIND=lib VIEW_CORNER=$(2) $$(PNR) flow/stages/views.tcl 2>&1 | tee $$(BUILD)/$(1)/views_$(2).log
endef
$(foreach p,$(PARTITIONS),$(foreach c,$(VIEW_CORNERS),$(eval $(call view_rule,$(p),$(c)))))

# Checks
$(addprefix check-,$(LEVELS)): check-%: $(BUILD)/%/5_dplace.odb
	python3 scripts/check_floorplan.py --level $* --build $(BUILD)

# The check must reject a small bad case.
check-selftest:
	python3 scripts/check_floorplan.py --selftest tests/cases

# CI gates on bank_pair's global placement, one session a mode
GATE_MODES := func shift capture flow
ci-place: $(BUILD)/bank_pair/3_gplace.odb
	for m in $(GATE_MODES); do \
	  $(call pnr_env,bank_pair,gates) GATE_STAGE=3_gplace GATE_MODE=$$m $(PNR) flow/stages/gates.tcl \
	    > $(BUILD)/bank_pair/gates_$$m.log 2>&1 || { grep -E 'GATE-FAIL|FLOW-FAIL|Error' $(BUILD)/bank_pair/gates_$$m.log; exit 1; }; \
	  grep 'flow(' $(BUILD)/bank_pair/gates_$$m.log; \
	done
	python3 scripts/check_floorplan.py --level bank_pair --build $(BUILD) --stage 3_gplace

# Each planted fault must stop the gates.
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

# Equivalence
EQ_STAGE ?= 5_dplace
$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/$(EQ_STAGE).odb
	EQ_STAGE=$(EQ_STAGE) LEVEL=$* BUILD=$(BUILD) RTL_SRC="$(call rtl_src,$*)" SS_LIBS="$(SS_LIBS)" MACRO_LIB="$(MACRO_LIB)" \
	  EQ_REF="$(EQ_REF)" EQ="$(EQ)" THREADS=$(THREADS) PNR="$(PNR)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  bash tools/equiv.sh

# Simulation and models
ICG_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_ALL = $(call rtl_src,bank_group)
TEST ?= workload

# One run of the bench in the four-state simulator
sim-4state:
	$(call SIM_RUN,$(RTL_ALL) -f tb/files.f,$(CELL_MODELS),bank_group_tb,+test=$(TEST))

# Protocol models; outside CI, they need the rumur package
model:
	$(MAKE) -C model

# Sign-off
SIGNOFF_JOBS ?= 8

# Constraints and taps of each level before routing
early-bank_pair: $(BUILD)/bank_pair/3_gplace.def
	signoff run signoff/bank_pair.toml --early $< --out $(BUILD)/early/bank_pair -j $(SIGNOFF_JOBS)
early-parity_bank: $(BUILD)/parity_bank/synth.v
	signoff run signoff/parity_bank.toml --early $< --out $(BUILD)/early/parity_bank -j $(SIGNOFF_JOBS)
early-bank_group: $(BUILD)/bank_group_boxes/synth.v
	signoff run signoff/bank_group_early.toml --early $< --out $(BUILD)/early/bank_group -j $(SIGNOFF_JOBS)

# The top with its partitions as boxes, for the early check before any view exists
$(BUILD)/bank_group_boxes/synth.v: $$(call hashes,$$(call rtl_src,bank_group) tools/synth.tcl constraints/bank_group.sdc tools/tools.mk)
	@mkdir -p $(@D)
	$(SYNTH) top=bank_group rtl="$(call rtl_src,bank_group)" sdc=constraints/bank_group.sdc out=$(@D) \
	  libs="$(SS_LIBS)" macros="$(MACRO_LIB)" boxes="bank_pair parity_bank" lefs="$(TECH_LEF) $(CELL_LEFS)" \
	  dont_use="$(DONT_USE)" threads=$(THREADS) leak_price=$(LEAK_PRICE) \
	  2>&1 | tee $(@D)/synth.log

# Whole sign-off of one level on its routed layout. A whole run takes up to 36 GB, so the
# levels run one after another.
$(addprefix signoff-,$(LEVELS)): signoff-%: $(BUILD)/%/9_eco.gds
	signoff run signoff/$*.toml --out $(BUILD)/signoff/$* -j $(SIGNOFF_JOBS)
signoff-bank_group: $(foreach p,$(PARTITIONS),$(BUILD)/views/$(p).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/views/$(p)_$(c).lib))

# Own checks: scan shift and reset X simulation, flat timing, and the targets that sign-off
# doesn't measure
include checks.mk
include flat.mk
include targets.mk
include final.mk
include known_misses.mk
include handoff.mk
OWN_CHECKS := $(addprefix scan-,$(LEVELS)) reset-xcheck flat-timing targets $(addprefix clock-,$(LEVELS))

# Clock insertion delay and skew of each level's final layout, a corner a session
$(addprefix clock-,$(LEVELS)): clock-%:
	@for corner in SS FF; do \
	  $(call pnr_env,$*,clock) CLOCK_CORNER=$$corner $(PNR) flow/clock_report.tcl > $(BUILD)/$*/clock_$$corner.log 2>&1 \
	    || { tail -3 $(BUILD)/$*/clock_$$corner.log; exit 1; }; \
	  grep -A12 '^## latency clk' $(BUILD)/$*/clock_$$corner.rpt | grep -E 'latency$$|skew$$' | sed "s/^/$* $$corner /"; \
	done

# The clock report must fail on a layout that isn't there.
clock-selftest:
	@if $(call pnr_env,bank_pair,clock) CLOCK_CORNER=SS CLOCK_STAGE=no_such_stage $(PNR) flow/clock_report.tcl \
	    > $(BUILD)/clock_selftest.log 2>&1; then echo "SELFTEST FAIL: a missing layout passed"; exit 1; fi
	@grep -q 'no_such_stage.odb is missing' $(BUILD)/clock_selftest.log && echo "SELFTEST ok: the clock report fails on a missing layout"

# Every level to GDS and its sign-off, the partitions first: the top's run reads theirs.
# The own checks follow, and every step runs even after a failure.
signoff:
	$(MAKE) -j2 route-bank_pair route-parity_bank
	@status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory signoff-$$level || status=1; done; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { status=1; echo "$$check FAILED"; }; done; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory final-signoff-$$level || status=1; done; \
	for check in $(FINAL_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { status=1; echo "$$check FAILED"; }; done; \
	exit $$status

# Lock, design, bench, coverage and mutants of the RTL
bench:
	signoff run signoff/bank_group.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/bench -j $(SIGNOFF_JOBS)

# The top's supply feed points in signoff/bank_group.toml follow the die in flow/plan.json.
feed-points:
	python3 scripts/power_sources.py --check

# CI, every step even after a failure. The two benches with their mutants and the layout
# steps run side by side, the benches at four jobs, to keep CI near 20 minutes; each step's
# output is printed whole once all have ended.
CI_BENCH := bench final-bench
CI_LAYOUT := reset-counters update-order flagged-streams parity-bounds ci-place ci-gates-selftest check-selftest targets-selftest feed-points equiv-bank_pair early-bank_pair early-parity_bank early-bank_group
CI_STEPS := final-src $(CI_BENCH) $(CI_LAYOUT)
CI_LOGS = $(BUILD)/ci/logs
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	run_step() { \
	  if $(MAKE) --no-print-directory $$1 EQ_STAGE=3_gplace SIGNOFF_JOBS=4 > $(CI_LOGS)/$$1.log 2>&1; \
	  then echo passed > $(CI_LOGS)/$$1.status; else echo failed > $(CI_LOGS)/$$1.status; fi; }; \
	run_step final-src; \
	for step in $(CI_BENCH); do run_step $$step & done; \
	( for step in $(CI_LAYOUT); do run_step $$step; done ) & \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; cat $(CI_LOGS)/$$step.log; \
	  if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = passed ]; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); echo "CI step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

.PHONY: $(addprefix clock-,$(LEVELS)) clock-selftest
.PHONY: readme-picture feed-points sim-4state model early-bank_pair early-parity_bank early-bank_group bench ci signoff $(addprefix signoff-,$(LEVELS)) $(addprefix route-,$(LEVELS))

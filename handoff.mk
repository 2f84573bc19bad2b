# Hand-off views of every level, included by the Makefile

# A revision is a build folder that holds every level under the same names. The base revision
# is $(BUILD) itself and the final one $(BUILD)/final, where make signoff lays them out.
# HANDOFF_FROM_<revision> can point a revision anywhere else.
HANDOFF_REVISIONS ?= base final
# Layouts that a revision's files are built by, if any
HANDOFF_BUILT_BY_final ?= $(addprefix final-route-,$(LEVELS))
HANDOFF_FROM_base ?= $(BUILD)
HANDOFF_FROM_final ?= $(BUILD)/final
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) pin-order pin-order-check

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# $(call handoff_session,FOLDER,LEVEL,KIND,OUT,LOG,SETTINGS)
handoff_session = @mkdir -p $(dir $(5)) && \
  env FLOW_LEVEL=$(2) FLOW_STAGE=handoff FLOW_BUILD=$(1) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(THREADS) \
    FLOW_EXTRAS=$(PNR_EXTRAS) HANDOFF_KIND=$(3) HANDOFF_OUT=$(4) $(6) $(PNR) flow/stages/handoff.tcl > $(5) 2>&1 \
  || { tail -5 $(5); exit 1; }

# Side outputs of the routed and floorplanned databases
$(BUILD)/%/9_eco.v: $(BUILD)/%/9_eco.odb ; @test -f $@
$(BUILD)/%/9_eco.spef: $(BUILD)/%/9_eco.odb ; @test -f $@
$(BUILD)/%/1_floorplan.def: $(BUILD)/%/1_floorplan.odb ; @test -f $@

# $(call handoff_inputs,FOLDER,REVISION): a revision outside $(BUILD) is taken as it stands,
# after the make targets in HANDOFF_BUILT_BY_<revision>, so its files get rules of their own
# and no layout rule of this make reaches into it.
define handoff_inputs
$(foreach l,$(LEVELS),$(1)/$(l)/9_eco.gds $(1)/$(l)/9_eco.v $(1)/$(l)/9_eco.spef $(1)/$(l)/9_eco.odb) \
$(foreach p,$(PARTITIONS),$(1)/$(p)/synth.v $(1)/$(p)/1_floorplan.def $(1)/views/$(p).lef $(foreach c,$(HANDOFF_CORNERS),$(1)/views/$(p)_$(c).lib)): \
    | $(HANDOFF_BUILT_BY_$(2))
	@test -f $$@ || { echo "handoff: $$@ is missing, so revision $(2) can't be handed off"; exit 1; }
endef

# $(call handoff_level,FOLDER,LEVEL,OUT,LOGS)
define handoff_level
$(3)/$(2)/$(2).gds: $(1)/$(2)/9_eco.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/$(2)/$(2).v: $(1)/$(2)/9_eco.v
	@mkdir -p $$(@D)
	cp $$< $$@

# The kit has one set of extraction rules, so every corner gets the same parasitics.
$(foreach c,$(HANDOFF_CORNERS),$(3)/$(2)/$(2)_$(c).spef): $(3)/$(2)/$(2)_%.spef: $(1)/$(2)/9_eco.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach m,$(HANDOFF_MODES),$(3)/$(2)/$(2)_$(m).sdc): $(3)/$(2)/$(2)_%.sdc: $(1)/$(2)/9_eco.odb $(1)/$(2)/9_eco.spef \
    constraints/$(2).sdc flow/stages/handoff.tcl $(if $(filter bank_group,$(2)),$(foreach p,$(PARTITIONS),$(1)/views/$(p)_SS.lib))
	$$(call handoff_session,$(1),$(2),sdc,$$@,$(4)/$(2)_$$*_sdc.log,HANDOFF_MODE=$$*)
endef

# Partitions: their own views
define handoff_partition
$(3)/$(2)/$(2).lef: $(1)/views/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach c,$(HANDOFF_CORNERS),$(3)/$(2)/$(2)_$(c).lib): $(3)/$(2)/$(2)_%.lib: $(1)/views/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Top: its abstract and timing model, written like the partitions' views
# $(call handoff_top,FOLDER,OUT,LOGS)
define handoff_top
$(2)/bank_group/bank_group.lef: $(1)/bank_group/9_eco.odb flow/stages/handoff.tcl flow/plan.json \
    $(foreach p,$(PARTITIONS),$(1)/views/$(p)_SS.lib)
	$$(call handoff_session,$(1),bank_group,lef,$$@,$(3)/bank_group_lef.log)

$(foreach c,$(HANDOFF_CORNERS),$(2)/bank_group/bank_group_$(c).lib): $(2)/bank_group/bank_group_%.lib: \
    $(1)/bank_group/9_eco.odb $(1)/bank_group/9_eco.spef constraints/bank_group.sdc flow/stages/handoff.tcl \
    $(foreach p,$(PARTITIONS),$(1)/views/$(p)_%.lib)
	$$(call handoff_session,$(1),bank_group,lib,$$@,$(3)/bank_group_$$*_lib.log,HANDOFF_CORNER=$$*)
endef

# $(call handoff_files,OUT): everything a revision hands over
handoff_files = $(foreach l,$(LEVELS),$(addprefix $(1)/$(l)/$(l),.gds .lef .v $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),_$(m).sdc))) $(foreach p,$(PARTITIONS),$(1)/$(p)/$(p)_pins.csv)

# $(call handoff_revision,REVISION,FOLDER)
define handoff_revision
$(if $(filter $(abspath $(2)),$(abspath $(BUILD))),,$(eval $(call handoff_inputs,$(2),$(1))))
$(foreach l,$(LEVELS),$(eval $(call handoff_level,$(2),$(l),$(HANDOFF_DIR)/$(1),$(HANDOFF_DIR)/logs/$(1))))
$(foreach p,$(PARTITIONS),$(eval $(call handoff_partition,$(2),$(p),$(HANDOFF_DIR)/$(1))))
$(eval $(call handoff_top,$(2),$(HANDOFF_DIR)/$(1),$(HANDOFF_DIR)/logs/$(1)))

$(foreach p,$(PARTITIONS),$(HANDOFF_DIR)/$(1)/$(p)/$(p)_pins.csv) &: flow/plan.json scripts/pin_order.py \
    $(foreach p,$(PARTITIONS),$(2)/$(p)/synth.v $(2)/$(p)/1_floorplan.def)
	python3 scripts/pin_order.py --build $(2) --csv $(HANDOFF_DIR)/$(1)

$(HANDOFF_DIR)/$(1)/manifest.txt: $(call handoff_files,$(HANDOFF_DIR)/$(1))
	cd $$(@D) && find . -type f ! -name manifest.txt -printf '%P\n' | sort | \
	  while read -r file; do printf '%12d  %s  %s\n' $$$$(stat -c %s $$$$file) $$$$(md5sum < $$$$file | cut -c1-32) $$$$file; done > $$(@F)

handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt
	@echo "revision $(1) from $(2):"; cat $$<
endef
$(foreach r,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(r),$(HANDOFF_FROM_$(r)))))

# Partition pin orders of the base revision. The document is generated and must match a fresh
# run.
PIN_ORDER_DOC ?= doc/pin_order.rst
PIN_ORDER_INPUTS = flow/plan.json scripts/pin_order.py \
  $(foreach p,$(PARTITIONS),$(HANDOFF_FROM_base)/$(p)/synth.v $(HANDOFF_FROM_base)/$(p)/1_floorplan.def)
pin-order: $(PIN_ORDER_INPUTS)
	python3 scripts/pin_order.py --build $(HANDOFF_FROM_base) --rst doc/pin_order.rst
pin-order-check: $(PIN_ORDER_INPUTS)
	python3 scripts/pin_order.py --build $(HANDOFF_FROM_base) --check $(PIN_ORDER_DOC)

# ============================================================================
# Makefile
# Flow, checks and hand-off of the echo-synthesis core
# ============================================================================

NUM_CORES ?= 4
LEVELS    := rte_channel rte_scene rte_core
BUILD     := build

export NUM_CORES
export TMPDIR := /tmp

STAMP    := python3 scripts/stamp.py
OPENROAD := openroad -no_init -exit
YOSYS    := yosys -q

rtl_files = $(shell python3 scripts/design_files.py designs/$(1).json)

SYNTH_SCRIPTS := flow/synth.tcl flow/platform.tcl flow/settings.tcl
STAGE_SCRIPTS := flow/common.tcl flow/platform.tcl flow/settings.tcl

.PHONY: all synth floorplan pdn place images cases ci signoff clean FORCE
.PHONY: check-floorplan check-floorplan-bad early design-bench
.PHONY: handoff gds lef lib netlist spef sdc

all: place images

# ----------------------------------------------------------------------------
# Flow stages of each level
# ----------------------------------------------------------------------------

# Each stage reruns when the content of its inputs changes; a stamp holds
# their hash and keeps its date while they stay the same
define level_rules
$(BUILD)/$(1)/synth.stamp: FORCE
	@$(STAMP) $$@ $$(call rtl_files,$(1)) $(SYNTH_SCRIPTS)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) RTL_FILES="$$(call rtl_files,$(1))" \
	  $(YOSYS) -l $(BUILD)/$(1)/synth.log -c flow/synth.tcl

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth.v $(2) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/synth.v $(2) flow/floorplan.tcl $(STAGE_SCRIPTS) constraints/$(1)_func.sdc

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	LEVEL=$(1) $(OPENROAD) flow/floorplan.tcl > $(BUILD)/$(1)/floorplan.log 2>&1 || (tail -20 $(BUILD)/$(1)/floorplan.log; false)

$(BUILD)/$(1)/pdn.stamp: $(BUILD)/$(1)/floorplan.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/floorplan.odb flow/pdn.tcl $(STAGE_SCRIPTS)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.stamp
	LEVEL=$(1) $(OPENROAD) flow/pdn.tcl > $(BUILD)/$(1)/pdn.log 2>&1 || (tail -20 $(BUILD)/$(1)/pdn.log; false)

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/pdn.odb $(3) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/pdn.odb $(3) flow/place.tcl $(STAGE_SCRIPTS) constraints/$(1)_func.sdc

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	LEVEL=$(1) $(OPENROAD) flow/place.tcl > $(BUILD)/$(1)/place.log 2>&1 || (tail -20 $(BUILD)/$(1)/place.log; false)

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb flow/image.tcl flow/image.py
	LEVEL=$(1) $(OPENROAD) flow/image.tcl > $(BUILD)/$(1)/image.log 2>&1
	$$$$PYTHON_EXE flow/image.py $(1)

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
pdn-$(1): $(BUILD)/$(1)/pdn.odb
place-$(1): $(BUILD)/$(1)/place.odb
image-$(1): $(BUILD)/$(1)/place.png
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) image-$(1)
endef

# Partitions hand the top an abstract of their placed layout
PARTITION_LEFS := $(BUILD)/rte_scene/rte_scene.lef $(BUILD)/rte_channel/rte_channel.lef
PARTITION_LIBS := $(foreach level,rte_scene rte_channel,$(foreach corner,ss tt ff,$(BUILD)/$(level)/$(level)_$(corner).lib))

$(eval $(call level_rules,rte_channel,,))
$(eval $(call level_rules,rte_scene,,))
$(eval $(call level_rules,rte_core,$(PARTITION_LEFS),$(PARTITION_LIBS)))

define abstract_rules
$(BUILD)/$(1)/abstract.stamp: $(BUILD)/$(1)/place.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/place.odb flow/abstract.tcl $(STAGE_SCRIPTS)

$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_ss.lib $(BUILD)/$(1)/$(1)_tt.lib $(BUILD)/$(1)/$(1)_ff.lib &: $(BUILD)/$(1)/abstract.stamp
	for corner in SS TT FF; do \
	  LEVEL=$(1) CORNER=$$$$corner $(OPENROAD) flow/abstract.tcl > $(BUILD)/$(1)/abstract_$$$$corner.log 2>&1 || \
	    { tail -20 $(BUILD)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done

abstract-$(1): $(BUILD)/$(1)/$(1).lef
.PHONY: abstract-$(1)
endef

$(eval $(call abstract_rules,rte_scene))
$(eval $(call abstract_rules,rte_channel))

synth:     $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
pdn:       $(foreach level,$(LEVELS),pdn-$(level))
place:     $(foreach level,$(LEVELS),place-$(level))
images:    $(foreach level,$(LEVELS),image-$(level))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

design-bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done

# The channel is checked on its placed layout, the others on their netlists;
# the top reads the partitions' views from their placed layouts
early: place-rte_channel synth-rte_scene synth-rte_core $(PARTITION_LEFS) $(PARTITION_LIBS)
	signoff run signoff/rte_channel.toml --early $(BUILD)/rte_channel/place.odb
	signoff run signoff/rte_scene.toml --early $(BUILD)/rte_scene/synth.v
	signoff run signoff/rte_core.toml --early $(BUILD)/rte_core/synth.v

check-floorplan: place-rte_channel
	LEVEL=rte_channel $(OPENROAD) scripts/check_floorplan.tcl

# A damaged copy of the placed channel must fail the same check, on each of
# the three faults planted in it
check-floorplan-bad: place-rte_channel
	LEVEL=rte_channel DAMAGE=tests/cases/floorplan_damage.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/rte_channel/check_floorplan_bad.log 2>&1 || true
	grep -q "FAIL  pattern SRAM is MX" $(BUILD)/rte_channel/check_floorplan_bad.log
	grep -q "FAIL  port cfg_ack is on the west edge" $(BUILD)/rte_channel/check_floorplan_bad.log
	grep -q "FAIL  chain 3 " $(BUILD)/rte_channel/check_floorplan_bad.log
	grep -q "FLOORPLAN CHECK FAIL" $(BUILD)/rte_channel/check_floorplan_bad.log
	@echo "check_floorplan.tcl fails the damaged channel as expected"

ci: design-bench place-rte_channel early check-floorplan check-floorplan-bad

# Runs the command on what the flow builds so far: it ends at placement
signoff: place
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml || status=1; \
	done; exit $${status:-0}

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

handoff: gds lef lib netlist spef sdc

gds lef lib netlist spef sdc:
	@echo "make $@: the flow ends at placement; routing and the $@ view are not written yet" >&2
	@false

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean:
	rm -rf $(BUILD)/rte_channel $(BUILD)/rte_scene $(BUILD)/rte_core

FORCE:

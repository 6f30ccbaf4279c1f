# ============================================================================
# handoff.mk
# Hand-off views of one revision
# ============================================================================

# This is a make of its own, run from the project's root by make handoff and
# make handoff-drop. It holds no rule of the flow, so it only copies and
# converts the databases that sign-off passed and can never rebuild one. A
# missing database stops it with "No rule to make target".

REVISION  ?= base
TREE      ?= .
NUM_CORES ?= 4
ECO_NOTES ?=

# The revision's sources, constraints and sign-off configurations lie in
# TREE, its databases in TREE/build
VIEWS := $(TREE)/build
OUT   := build/handoff/$(REVISION)
LOGS  := $(OUT)/logs

LEVELS     := rte_channel rte_scene rte_core
PARTITIONS := rte_scene rte_channel
CORNERS    := ss tt ff
MODES      := func shift

STA      := sta -no_init -no_splash -exit
OPENROAD := openroad -no_init -exit

.PHONY: all check

# A failed step leaves no file behind, and the slack tables and reports that
# the read-back compares against are kept
.DELETE_ON_ERROR:
.SECONDARY:

# ----------------------------------------------------------------------------
# Expected set
# ----------------------------------------------------------------------------

level_files = $(1)/$(1).gds $(1)/$(1).v $(1)/$(1).lef \
  $(foreach corner,$(CORNERS),$(1)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(MODES),$(1)/$(1)_$(mode).sdc logs/$(1)_$(mode)_readback.pass) \
  $(1)/$(1)_outline.def $(1)/$(1)_pins.csv $(1)/$(1)_spares.csv \
  $(if $(filter $(1),$(PARTITIONS)),$(1)/$(1)_budgets.csv) \
  $(if $(ECO_NOTES),$(1)/$(1)_eco.txt)

FILES := $(foreach level,$(LEVELS),$(call level_files,$(level)))

all: $(addprefix $(OUT)/,$(FILES))

check:
	python3 scripts/check_handoff.py --revision $(OUT) $(FILES)

# ----------------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------------

# The top is timed on its partitions' models, read from the revision's own
partition_views = $(if $(filter rte_core,$(1)),$(foreach part,$(PARTITIONS),$(2)/$(part)/$(part)))
partition_libs  = $(foreach stem,$(call partition_views,$(1),$(2)),$(foreach corner,$(CORNERS),$(stem)_$(corner).lib))

define level_rules
$(OUT)/$(1)/$(1).gds: $(VIEWS)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# A release made by a metal-only change carries an ECO note for each level
$(OUT)/$(1)/$(1)_eco.txt: $(ECO_NOTES)/$(1)_eco.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(OUT)/$(1)/$(1).v: $(VIEWS)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(OUT)/$(1)/$(1).lef: $(VIEWS)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(OUT)/$(1)/$(1)_%.lib: $(VIEWS)/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# The kit has one extraction corner, so the SPEF of every corner is the same
# extraction of the final database
$(OUT)/$(1)/$(1)_%.spef: $(VIEWS)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(OUT)/$(1)/$(1)_outline.def $(OUT)/$(1)/$(1)_pins.csv &: $(VIEWS)/$(1)/final.odb flow/handoff_pins.tcl flow/platform.tcl
	@mkdir -p $$(@D) $(LOGS)
	NUM_CORES=$(NUM_CORES) LEVEL=$(1) DATABASE=$$< DEF=$(OUT)/$(1)/$(1)_outline.def CSV=$(OUT)/$(1)/$(1)_pins.csv \
	  $(OPENROAD) flow/handoff_pins.tcl > $(LOGS)/$(1)_pins.log 2>&1 || (tail -5 $(LOGS)/$(1)_pins.log; false)

$(OUT)/$(1)/$(1)_spares.csv: $(VIEWS)/$(1)/final.odb flow/handoff_spares.tcl flow/platform.tcl
	@mkdir -p $$(@D) $(LOGS)
	NUM_CORES=$(NUM_CORES) LEVEL=$(1) DATABASE=$$< CSV=$$@ \
	  $(OPENROAD) flow/handoff_spares.tcl > $(LOGS)/$(1)_spares.log 2>&1 || (tail -5 $(LOGS)/$(1)_spares.log; false)

# The timer resolves the project's SDC on the routed level and writes it out
$(OUT)/$(1)/$(1)_%.sdc $(LOGS)/$(1)_%_original.txt $(LOGS)/$(1)_%_original.rpt: $(TREE)/constraints/$(1)_%.sdc \
    $(VIEWS)/$(1)/final.v $(VIEWS)/$(1)/final.spef $(call partition_libs,$(1),$(VIEWS)) flow/handoff_sdc.tcl flow/platform.tcl
	@mkdir -p $$(@D) $(LOGS)
	STEP=write LEVEL=$(1) MODE=$$* SDC=$$< NETLIST=$(VIEWS)/$(1)/final.v SPEF=$(VIEWS)/$(1)/final.spef \
	  PARTITION_VIEWS="$(call partition_views,$(1),$(VIEWS))" OUT_SDC=$(OUT)/$(1)/$(1)_$$*.sdc \
	  SLACKS=$(LOGS)/$(1)_$$*_original.txt REPORT=$(LOGS)/$(1)_$$*_original.rpt \
	  $(STA) flow/handoff_sdc.tcl > $(LOGS)/$(1)_$$*_write.log 2>&1 || (tail -5 $(LOGS)/$(1)_$$*_write.log; false)

# Read back in a clean session on the hand-off's own netlist and models; the
# marker holds the verdict line
$(LOGS)/$(1)_%_readback.pass: $(OUT)/$(1)/$(1)_%.sdc $(LOGS)/$(1)_%_original.txt $(LOGS)/$(1)_%_original.rpt \
    $(OUT)/$(1)/$(1).v $(OUT)/$(1)/$(1)_ss.spef $(call partition_libs,$(1),$(OUT))
	STEP=readback LEVEL=$(1) MODE=$$* SDC=$$< NETLIST=$(OUT)/$(1)/$(1).v SPEF=$(OUT)/$(1)/$(1)_ss.spef \
	  PARTITION_VIEWS="$(call partition_views,$(1),$(OUT))" DAMAGE=$(DAMAGE) \
	  SLACKS=$(LOGS)/$(1)_$$*_readback.txt REPORT=$(LOGS)/$(1)_$$*_readback.rpt \
	  ORIGINAL_SLACKS=$(LOGS)/$(1)_$$*_original.txt ORIGINAL_REPORT=$(LOGS)/$(1)_$$*_original.rpt \
	  $(STA) flow/handoff_sdc.tcl > $(LOGS)/$(1)_$$*_readback.log 2>&1 || \
	  (grep -E "^FAIL|FAIL:" $(LOGS)/$(1)_$$*_readback.log | head -20; false)
	grep "SDC READBACK PASS" $(LOGS)/$(1)_$$*_readback.log > $$@
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Port budgets of the partitions
# ----------------------------------------------------------------------------

# Taken from the sign-off configuration that the partition passed; the SDC
# gives only each port's clock and the clock's period
define budget_rules
$(OUT)/$(1)/$(1)_budgets.csv: $(TREE)/signoff/$(1).toml $(OUT)/$(1)/$(1)_pins.csv \
    $(foreach mode,$(MODES),$(OUT)/$(1)/$(1)_$(mode).sdc) scripts/port_budgets.py
	python3 scripts/port_budgets.py --config $(TREE)/signoff/$(1).toml --pins $(OUT)/$(1)/$(1)_pins.csv \
	  $(foreach mode,$(MODES),--sdc $(mode)=$(OUT)/$(1)/$(1)_$(mode).sdc) --out $$@
endef

$(foreach level,$(PARTITIONS),$(eval $(call budget_rules,$(level))))

# ============================================================================
# Makefile
# Flow, checks and hand-off of the echo-synthesis core
# ============================================================================

# Threads of each level's stages, fixed so that a run repeats exactly
THREADS_rte_channel := 8
THREADS_rte_scene   := 8
THREADS_rte_core    := 8

# Threads of the project's own checks
NUM_CORES ?= 4
LEVELS    := rte_channel rte_scene rte_core
BUILD     := build

export TMPDIR := /tmp

STAMP    := python3 scripts/stamp.py

OPENROAD := openroad -no_init -exit
YOSYS    := yosys -q

rtl_files = $(shell python3 scripts/design_files.py designs/$(1).json)

SYNTH_SCRIPTS := flow/synth.tcl flow/platform.tcl flow/settings.tcl
STAGE_SCRIPTS := flow/common.tcl flow/platform.tcl flow/settings.tcl
ECO_SCRIPTS   := flow/eco.tcl flow/extract.tcl flow/clock_slew.tcl

.PHONY: all synth floorplan pdn place cts grt drt final images cases ci signoff signoff-levels clean FORCE
.PHONY: check-floorplan check-floorplan-bad early design-bench
.PHONY: freeze compare compare-frozen compare-bad
.PHONY: gds abstracts handoff handoff-drop handoff-check handoff-check-drop handoff-check-bad

all: gds images

# ----------------------------------------------------------------------------
# Flow stages of each level
# ----------------------------------------------------------------------------

# The top's hold repair against flat timing (flow/flat_hold.tcl), a third
# round on the routed database after the two on the views, in both revisions
FLAT_HOLD_ECO := yes

# The revision whose sizing the own target check holds the partitions to
# (scripts/report_targets.py); the final revision's patches set drop.
TARGET_VARIANT := base

# The second ECO round writes eco.odb, or eco_views.odb where the flat hold
# round follows it and writes eco.odb
eco_round2 = $(if $(and $(filter rte_core,$(1)),$(filter yes,$(FLAT_HOLD_ECO))),eco_views,eco)

# Each stage reruns when the content of its inputs changes; a stamp holds
# their hash and keeps its date while they stay the same
define level_rules
$(BUILD)/$(1)/synth.stamp: FORCE
	@$(STAMP) $$@ $$(call rtl_files,$(1)) $(SYNTH_SCRIPTS)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	NUM_CORES=$(THREADS_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) RTL_FILES="$$(call rtl_files,$(1))" \
	  $(YOSYS) -l $(BUILD)/$(1)/synth.log -c flow/synth.tcl

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth.v $(2) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/synth.v $(2) flow/floorplan.tcl flow/frozen/$(1).tcl $(STAGE_SCRIPTS) constraints/$(1)_func.sdc

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	NUM_CORES=$(THREADS_$(1)) LEVEL=$(1) $(OPENROAD) flow/floorplan.tcl > $(BUILD)/$(1)/floorplan.log 2>&1 || (tail -20 $(BUILD)/$(1)/floorplan.log; false)

$(BUILD)/$(1)/pdn.stamp: $(BUILD)/$(1)/floorplan.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/floorplan.odb flow/pdn.tcl $(STAGE_SCRIPTS)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.stamp
	NUM_CORES=$(THREADS_$(1)) LEVEL=$(1) $(OPENROAD) flow/pdn.tcl > $(BUILD)/$(1)/pdn.log 2>&1 || (tail -20 $(BUILD)/$(1)/pdn.log; false)

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/pdn.odb $(3) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/pdn.odb $(3) flow/place.tcl flow/spares.tcl $(STAGE_SCRIPTS) constraints/$(1)_func.sdc

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	NUM_CORES=$(THREADS_$(1)) LEVEL=$(1) $(OPENROAD) flow/place.tcl > $(BUILD)/$(1)/place.log 2>&1 || (tail -20 $(BUILD)/$(1)/place.log; false)

# Stages after placement read the previous checkpoint and write their own
$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/place.odb $(3) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/place.odb $(3) flow/cts.tcl $(5) $(STAGE_SCRIPTS) constraints/$(1)_func.sdc

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	NUM_CORES=$(THREADS_$(1)) LEVEL=$(1) $(OPENROAD) flow/cts.tcl > $(BUILD)/$(1)/cts.log 2>&1 || (tail -20 $(BUILD)/$(1)/cts.log; false)

$(BUILD)/$(1)/grt.stamp: $(BUILD)/$(1)/cts.odb $(3) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/cts.odb $(3) flow/grt.tcl $(STAGE_SCRIPTS) constraints/$(1)_func.sdc

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/grt.stamp
	NUM_CORES=$(THREADS_$(1)) LEVEL=$(1) $(OPENROAD) flow/grt.tcl > $(BUILD)/$(1)/grt.log 2>&1 || (tail -20 $(BUILD)/$(1)/grt.log; false)

$(BUILD)/$(1)/drt.stamp: $(BUILD)/$(1)/grt.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/grt.odb flow/drt.tcl $(STAGE_SCRIPTS)

$(BUILD)/$(1)/drt.odb: $(BUILD)/$(1)/drt.stamp
	NUM_CORES=$(THREADS_$(1)) LEVEL=$(1) $(OPENROAD) flow/drt.tcl > $(BUILD)/$(1)/drt.log 2>&1 || (tail -20 $(BUILD)/$(1)/drt.log; false)

# The ECO stage makes two rounds on the routed database
$(BUILD)/$(1)/eco1.stamp: $(BUILD)/$(1)/drt.odb $(3) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/drt.odb $(3) $(ECO_SCRIPTS) $(STAGE_SCRIPTS) constraints/$(1)_func.sdc

$(BUILD)/$(1)/eco1.odb: $(BUILD)/$(1)/eco1.stamp
	NUM_CORES=$(THREADS_$(1)) LEVEL=$(1) ECO_INPUT=drt ECO_OUTPUT=eco1 $(OPENROAD) flow/eco.tcl > $(BUILD)/$(1)/eco1.log 2>&1 || (tail -20 $(BUILD)/$(1)/eco1.log; false)

$(BUILD)/$(1)/$(call eco_round2,$(1)).stamp: $(BUILD)/$(1)/eco1.odb $(3) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/eco1.odb $(3) $(ECO_SCRIPTS) $(STAGE_SCRIPTS) constraints/$(1)_func.sdc

$(BUILD)/$(1)/$(call eco_round2,$(1)).odb: $(BUILD)/$(1)/$(call eco_round2,$(1)).stamp
	NUM_CORES=$(THREADS_$(1)) LEVEL=$(1) ECO_INPUT=eco1 ECO_OUTPUT=$(call eco_round2,$(1)) $(OPENROAD) flow/eco.tcl > $(BUILD)/$(1)/$(call eco_round2,$(1)).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(call eco_round2,$(1)).log; false)

$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/eco.odb $(3) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/eco.odb $(3) flow/finish.tcl $(STAGE_SCRIPTS) constraints/$(1)_func.sdc

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/final.stamp
	NUM_CORES=$(THREADS_$(1)) LEVEL=$(1) $(OPENROAD) flow/finish.tcl > $(BUILD)/$(1)/finish.log 2>&1 || (tail -20 $(BUILD)/$(1)/finish.log; false)

# The GDS too follows the content of its inputs, not their dates: a new
# checkout or worktree must not stream a signed-off partition again
$(BUILD)/$(1)/gds.stamp: $(BUILD)/$(1)/final.def $(4) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/final.def flow/gds.py $(4)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.stamp
	$$$$PYTHON_EXE flow/gds.py $(1) > $(BUILD)/$(1)/gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/gds.log; false)

# Pictures of the placed and the final layout
$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb flow/image.tcl flow/image.py
	NUM_CORES=$(THREADS_$(1)) LEVEL=$(1) STAGE=place $(OPENROAD) flow/image.tcl > $(BUILD)/$(1)/image_place.log 2>&1
	$$$$PYTHON_EXE flow/image.py $(1) place

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.odb flow/image.tcl flow/image.py
	NUM_CORES=$(THREADS_$(1)) LEVEL=$(1) STAGE=final $(OPENROAD) flow/image.tcl > $(BUILD)/$(1)/image_final.log 2>&1
	$$$$PYTHON_EXE flow/image.py $(1) final

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
pdn-$(1): $(BUILD)/$(1)/pdn.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
grt-$(1): $(BUILD)/$(1)/grt.odb
drt-$(1): $(BUILD)/$(1)/drt.odb
eco1-$(1): $(BUILD)/$(1)/eco1.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
final-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
image-$(1): $(BUILD)/$(1)/place.png $(BUILD)/$(1)/final.png
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) grt-$(1) drt-$(1) eco1-$(1) eco-$(1) final-$(1) gds-$(1) image-$(1)
endef

# Partitions hand the top an abstract of their routed layout; CI's early run
# of the top reads views of their placed layout instead
PARTITIONS     := rte_scene rte_channel
PARTITION_LEFS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef)
PARTITION_LIBS := $(foreach level,$(PARTITIONS),$(foreach corner,ss tt ff,$(BUILD)/$(level)/$(level)_$(corner).lib))
PARTITION_GDS  := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.gds)
PARTITION_CLOCKS := $(foreach level,$(PARTITIONS),$(foreach corner,ss ff,$(BUILD)/$(level)/$(level)_clock_$(corner).txt))
PLACED_VIEWS   := $(foreach level,$(PARTITIONS),$(BUILD)/placed/$(level)/$(level).lef)

$(eval $(call level_rules,rte_channel,,,))
$(eval $(call level_rules,rte_scene,,,))
$(eval $(call level_rules,rte_core,$(PARTITION_LEFS),$(PARTITION_LIBS) $(PARTITION_CLOCKS),$(PARTITION_GDS),flow/clock_trunk.tcl flow/balance.tcl flow/scan_enable.tcl))

# The flat hold round reads the partitions' routed netlists and parasitics
ifeq ($(FLAT_HOLD_ECO),yes)
FLAT_HOLD_INPUTS := flow/flat_hold.tcl scripts/flat_timing.tcl constraints/rte_core_shift.sdc \
  $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)

$(BUILD)/rte_core/eco.stamp: $(BUILD)/rte_core/eco_views.odb $(PARTITION_LIBS) $(PARTITION_CLOCKS) $(FLAT_HOLD_INPUTS) FORCE
	@$(STAMP) $@ $(BUILD)/rte_core/eco_views.odb $(PARTITION_LIBS) $(PARTITION_CLOCKS) $(FLAT_HOLD_INPUTS) \
	  $(ECO_SCRIPTS) $(STAGE_SCRIPTS) constraints/rte_core_func.sdc

# Rounds follow each other until one finds no endpoint to repair; the last
# round's database is eco.odb. A round that still repairs at the limit leaves
# its result unmeasured, and the flat timing check judges it.
FLAT_HOLD_ROUNDS := 4

$(BUILD)/rte_core/eco.odb: $(BUILD)/rte_core/eco.stamp
	rm -rf $(BUILD)/rte_core/flat_hold $(BUILD)/rte_core/flat_hold_*
	input=eco_views; round=1; \
	while :; do \
	  NUM_CORES=$(THREADS_rte_core) LEVEL=rte_core ECO_INPUT=$$input ECO_OUTPUT=flat_hold_$$round \
	    $(OPENROAD) flow/flat_hold.tcl > $(BUILD)/rte_core/flat_hold_$$round.log 2>&1 || \
	    { tail -20 $(BUILD)/rte_core/flat_hold_$$round.log; exit 1; }; \
	  grep -q "^Nothing to repair" $(BUILD)/rte_core/flat_hold_$$round.txt && break; \
	  if [ $$round -ge $(FLAT_HOLD_ROUNDS) ]; then \
	    echo "flat hold: round $$round still repaired; its result is left to the flat timing check"; break; fi; \
	  input=flat_hold_$$round; round=$$((round + 1)); \
	done; \
	cp $(BUILD)/rte_core/flat_hold_$$round.odb $@
endif

# One corner a session, or every model gets the slow clock-to-output
define abstract_rules
$(3)/abstract.stamp: $(BUILD)/$(1)/$(2).odb FORCE
	@mkdir -p $(3)
	@$(STAMP) $$@ $(BUILD)/$(1)/$(2).odb flow/abstract.tcl $(STAGE_SCRIPTS) constraints/$(1)_func.sdc

$(3)/$(1).lef $(3)/$(1)_ss.lib $(3)/$(1)_tt.lib $(3)/$(1)_ff.lib $(3)/$(1)_clock_ss.txt $(3)/$(1)_clock_ff.txt &: $(3)/abstract.stamp
	for corner in SS TT FF; do \
	  NUM_CORES=$(THREADS_$(1)) LEVEL=$(1) STAGE=$(2) VIEW_DIR=$(3) CORNER=$$$$corner $(OPENROAD) flow/abstract.tcl > $(3)/abstract_$$$$corner.log 2>&1 || \
	    { tail -20 $(3)/abstract_$$$$corner.log; exit 1; }; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call abstract_rules,$(level),final,$(BUILD)/$(level))))
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level),place,$(BUILD)/placed/$(level))))

abstracts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level).lef)

synth:     $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
pdn:       $(foreach level,$(LEVELS),pdn-$(level))
place:     $(foreach level,$(LEVELS),place-$(level))
cts:       $(foreach level,$(LEVELS),cts-$(level))
grt:       $(foreach level,$(LEVELS),grt-$(level))
drt:       $(foreach level,$(LEVELS),drt-$(level))
final:     $(foreach level,$(LEVELS),final-$(level))
gds:       $(foreach level,$(LEVELS),gds-$(level))
images:    $(foreach level,$(LEVELS),image-$(level))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

# The three levels run side by side; each mutant run repeats the bench many times
design-bench:
	@mkdir -p $(BUILD)/ci
	status=0; pids=; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage > $(BUILD)/ci/$$level.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do tail -12 $(BUILD)/ci/$$level.log; done; \
	exit $$status

# The channel is checked on its placed layout, the others on their netlists;
# the top reads the partitions' views from their placed layouts
early: place-rte_channel synth-rte_scene synth-rte_core $(PLACED_VIEWS)
	signoff run signoff/rte_channel.toml --early $(BUILD)/rte_channel/place.odb
	signoff run signoff/rte_scene.toml --early $(BUILD)/rte_scene/synth.v
	signoff run signoff/rte_core.toml --early $(BUILD)/rte_core/synth.v -D views=$(BUILD)/placed

check-floorplan: place-rte_channel
	LEVEL=rte_channel $(OPENROAD) scripts/check_floorplan.tcl

# A damaged copy of the placed channel must fail the same check, on each of
# the three faults planted in it
check-floorplan-bad: place-rte_channel
	LEVEL=rte_channel DAMAGE=tests/cases/floorplan_damage.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/rte_channel/check_floorplan_bad.log 2>&1 || true
	grep -q "FAIL  pattern SRAM is MX" $(BUILD)/rte_channel/check_floorplan_bad.log
	grep -q "FAIL  port rx0_tvalid is on the west edge" $(BUILD)/rte_channel/check_floorplan_bad.log
	grep -q "FAIL  chain 3 " $(BUILD)/rte_channel/check_floorplan_bad.log
	grep -q "FAIL  1 scan flops are in no chain" $(BUILD)/rte_channel/check_floorplan_bad.log
	grep -q "FLOORPLAN CHECK FAIL" $(BUILD)/rte_channel/check_floorplan_bad.log
	@echo "check_floorplan.tcl fails the damaged channel as expected"

# Each stage's stamp must hash every script that the stage sources; a copy of
# this Makefile whose top tree step leaves out flow/scan_enable.tcl must fail
.PHONY: stamps stamps-bad
stamps:
	python3 scripts/check_stamps.py

stamps-bad:
	@mkdir -p $(BUILD)/ci
	sed 's| flow/balance.tcl flow/scan_enable.tcl))| flow/balance.tcl))|' Makefile > $(BUILD)/ci/stamps_damaged.mk
	! cmp -s Makefile $(BUILD)/ci/stamps_damaged.mk
	if python3 scripts/check_stamps.py --makefile $(BUILD)/ci/stamps_damaged.mk > $(BUILD)/ci/stamps_bad.log 2>&1; then \
	  echo "check_stamps.py passed a stamp list without flow/scan_enable.tcl"; exit 1; fi
	grep -q "^FAIL  build/rte_core/cts runs flow/cts.tcl, which reads flow/scan_enable.tcl, but the stamp does not hash it" $(BUILD)/ci/stamps_bad.log
	test "$$(grep -c 'but the stamp does not hash' $(BUILD)/ci/stamps_bad.log)" -eq 1
	grep -q "^STAMP CHECK FAIL" $(BUILD)/ci/stamps_bad.log
	@echo "check_stamps.py fails the damaged stamp list as expected"

ci: stamps stamps-bad design-bench place-rte_channel early check-floorplan check-floorplan-bad compare-bad props props-bad \
  metal1-benches metal1-bench-1_1

# Release 1.1 of both revisions from a clean build to GDS, the command on
# each level, and release 1.2 on it (eco/metal1.mk). For release 1.1: the
# project's own checks on each, the comparison of their layouts with each
# other and with flow/frozen, and the hand-off set of each revision. Run with
# -j4: the base's two partitions and the final revision's channel are built
# side by side (each floorplan reads flow/frozen, not the base's database),
# and the tops follow their partitions. A level of the final revision is
# signed off once its layout and the base's database of the same level, which
# its [frozen] table starts from, are built; its own checks run beside the
# top's sign-off. A level whose verdict is not a pass stops nothing, but the
# run ends with an error.
SIGNOFF_LOGS := $(BUILD)/signoff-logs

# Both releases' layouts, sign-off runs and checks are one make graph, so
# that each release 1.2 stage starts once the release 1.1 database that it
# changes is built, beside the rest of release 1.1; the second run of each
# change stage (metal1-repeat-builds) is in the same graph. The comparisons,
# hand-off sets and the repeat's comparison follow in that order.
signoff:
	$(MAKE) clean
	rm -rf $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) -k signoff-levels signoff-drop-levels signoff-metal1-levels metal1-repeat-builds || status=1; \
	$(MAKE) release-1_1-sets || status=1; \
	$(MAKE) release-1_2-sets || status=1; \
	exit $$status

# Release 1.1 alone, as it was released, from the same checkout
signoff-1_1:
	$(MAKE) clean
	rm -rf $(SIGNOFF_LOGS)
	$(MAKE) release-1_1

.PHONY: signoff-1_1 release-1_1 release-1_1-sets release-1_2 release-1_2-sets
release-1_1:
	status=0; \
	$(MAKE) -k signoff-levels signoff-drop-levels || status=1; \
	$(MAKE) release-1_1-sets || status=1; \
	exit $$status

# The comparisons and hand-off sets of each release, once its levels are
# signed off (the sign-off targets run the command each time they are made,
# so these do not name them)
release-1_1-sets:
	status=0; \
	$(MAKE) compare || status=1; \
	$(MAKE) compare-frozen || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff-drop || status=1; \
	exit $$status

release-1_2:
	status=0; \
	$(MAKE) -k signoff-metal1-levels || status=1; \
	$(MAKE) release-1_2-sets || status=1; \
	exit $$status

release-1_2-sets:
	status=0; \
	$(MAKE) compare-metal1 || status=1; \
	$(MAKE) handoff-metal1 || status=1; \
	$(MAKE) handoff-metal1-drop || status=1; \
	$(MAKE) metal1-repeat || status=1; \
	exit $$status

signoff-levels: $(foreach level,$(LEVELS),signoff-$(level)) checks abstracts
	@status=0; for level in $(LEVELS); do \
	  grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/$$level.log || { echo "$$level is not signed off"; status=1; }; \
	done; exit $$status

define signoff_rules
signoff-$(1): gds-$(1) image-$(1) $(2)
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/$(1).toml --record > $(SIGNOFF_LOGS)/$(1).log 2>&1 || true
	tail -4 $(SIGNOFF_LOGS)/$(1).log
.PHONY: signoff-$(1)
endef

$(eval $(call signoff_rules,rte_channel,))
$(eval $(call signoff_rules,rte_scene,))

# The top's levels check reads the partitions' runs on the same GDS
$(eval $(call signoff_rules,rte_core,signoff-rte_channel signoff-rte_scene))

# ----------------------------------------------------------------------------
# Frozen floorplan and layout comparison
# ----------------------------------------------------------------------------

# The floorplan stage reads each level's outline, pins and macro placement
# from flow/frozen. make freeze writes those files again from the final
# databases, and is only run on purpose, because the outline of both
# revisions is fixed at sign-off of the base.
freeze:
	for level in $(LEVELS); do \
	  DATABASE=$(BUILD)/$$level/final.odb LEVEL=$$level NUM_CORES=$(NUM_CORES) \
	    $(OPENROAD) scripts/freeze_floorplan.tcl || exit 1; \
	done

# Levels of the base, and of the final revision in the drop tree's own build
COMPARE_BASE ?= $(BUILD)
COMPARE_DROP ?= $(DROP_BUILD)
COMPARE_LOGS ?= $(BUILD)/compare

# Reference, layout, log name and extra settings of one comparison
compare_layouts = REFERENCE=$(1) LAYOUT=$(2) $(4) $(OPENROAD) -threads $(NUM_CORES) \
  scripts/compare_layouts.tcl > $(COMPARE_LOGS)/$(3).log 2>&1

# Supply pins are compared too, since both databases have their grid
compare:
	@mkdir -p $(COMPARE_LOGS)
	status=0; \
	for level in $(LEVELS); do \
	  $(call compare_layouts,$(COMPARE_BASE)/$$level/final.odb,$(COMPARE_DROP)/$$level/final.odb,$$level,SUPPLY_PINS=1) || status=1; \
	  grep -E "^(Reference|Layout|PASS|FAIL|LAYOUT)" $(COMPARE_LOGS)/$$level.log; \
	done; \
	exit $$status

# What was signed off against what the floorplan stage reads back
compare-frozen: $(foreach level,$(LEVELS),$(BUILD)/$(level)/floorplan.odb)
	@mkdir -p $(COMPARE_LOGS)
	status=0; \
	for level in $(LEVELS); do \
	  $(call compare_layouts,$(COMPARE_BASE)/$$level/final.odb,$(BUILD)/$$level/floorplan.odb,$${level}_frozen) || status=1; \
	  grep -E "^(Reference|Layout|PASS|FAIL|LAYOUT)" $(COMPARE_LOGS)/$${level}_frozen.log; \
	done; \
	exit $$status

# The channel's floorplan against a copy with its pattern SRAM and one pin
# moved must fail on exactly those two
compare-bad: floorplan-rte_channel
	@mkdir -p $(COMPARE_LOGS)
	if $(call compare_layouts,$(BUILD)/rte_channel/floorplan.odb,$(BUILD)/rte_channel/floorplan.odb,bad,DAMAGE=tests/cases/compare_damage.tcl); then \
	  echo "compare_layouts.tcl passed a damaged copy"; exit 1; fi
	grep -q "^FAIL macro u_pattern.u_macro: " $(COMPARE_LOGS)/bad.log
	grep -q "^FAIL pin rx0_tdata\[3\]: " $(COMPARE_LOGS)/bad.log
	test "$$(grep -c '^FAIL' $(COMPARE_LOGS)/bad.log)" -eq 2
	grep -q "^LAYOUT COMPARISON FAIL$$" $(COMPARE_LOGS)/bad.log
	@echo "compare_layouts.tcl fails the damaged channel as expected"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# flow/handoff.mk runs as a make of its own, without the flow's rules, so the
# hand-off never rebuilds a level: make signoff (or make gds abstracts) must
# have built the revision first. The final revision's databases lie in the
# drop tree's own build folder.
HANDOFF_MAKE = -f flow/handoff.mk NUM_CORES=$(NUM_CORES)

handoff:
	$(MAKE) $(HANDOFF_MAKE) REVISION=base TREE=. all
	$(MAKE) $(HANDOFF_MAKE) REVISION=base TREE=. check

handoff-drop:
	$(MAKE) $(HANDOFF_MAKE) REVISION=drop TREE=$(DROP_TREE) all
	$(MAKE) $(HANDOFF_MAKE) REVISION=drop TREE=$(DROP_TREE) check

handoff-check:
	$(MAKE) $(HANDOFF_MAKE) REVISION=base TREE=. check

handoff-check-drop:
	$(MAKE) $(HANDOFF_MAKE) REVISION=drop TREE=$(DROP_TREE) check

# The check of the set, the SDC read-back and the outline DEF's read-back must
# each fail on a damaged copy of the base hand-off. The copy links to the base
# files, so the base set must be up to date first, or a rule could write
# through a link.
HANDOFF_BAD := $(BUILD)/handoff/damaged

handoff-check-bad: handoff
	rm -rf $(HANDOFF_BAD)
	cp -rs $(CURDIR)/$(BUILD)/handoff/base $(HANDOFF_BAD)
	rm $(HANDOFF_BAD)/rte_scene/rte_scene_pins.csv
	rm $(HANDOFF_BAD)/rte_core/rte_core_ss.lib && touch $(HANDOFF_BAD)/rte_core/rte_core_ss.lib
	$(MAKE) $(HANDOFF_MAKE) REVISION=damaged TREE=. check > $(HANDOFF_BAD)/check.log 2>&1 && \
	  { echo "check_handoff.py passed a damaged set"; exit 1; } || true
	grep -q "FAIL  missing rte_scene/rte_scene_pins.csv" $(HANDOFF_BAD)/check.log
	grep -q "FAIL  empty rte_core/rte_core_ss.lib" $(HANDOFF_BAD)/check.log
	grep -q "HANDOFF CHECK FAIL" $(HANDOFF_BAD)/check.log
	rm $(HANDOFF_BAD)/logs/rte_channel_func_readback.*
	$(MAKE) $(HANDOFF_MAKE) REVISION=damaged TREE=. DAMAGE=tests/cases/handoff_sdc_damage.tcl \
	  $(HANDOFF_BAD)/logs/rte_channel_func_readback.pass > $(HANDOFF_BAD)/readback.log 2>&1 && \
	  { echo "handoff_sdc.tcl passed a damaged SDC"; exit 1; } || true
	grep -q "FAIL  loading: Warning .* port 'rx8_tdata\[0\]' not found" $(HANDOFF_BAD)/logs/rte_channel_func_readback.log
	grep -q "FAIL  rx0_tdata\[0\] max slack" $(HANDOFF_BAD)/logs/rte_channel_func_readback.log
	grep -q "SDC READBACK FAIL" $(HANDOFF_BAD)/logs/rte_channel_func_readback.log
	NUM_CORES=$(NUM_CORES) LEVEL=rte_channel DATABASE=$(BUILD)/rte_channel/final.odb DAMAGE=tests/cases/handoff_pins_damage.tcl \
	  DEF=$(HANDOFF_BAD)/moved_pin.def CSV=$(HANDOFF_BAD)/moved_pin.csv \
	  $(OPENROAD) flow/handoff_pins.tcl > $(HANDOFF_BAD)/pins.log 2>&1 && \
	  { echo "handoff_pins.tcl passed a moved pin"; exit 1; } || true
	grep -q "PIN DEFINITION FAIL: port cfg_ack reads back with other shapes" $(HANDOFF_BAD)/pins.log
	@echo "the hand-off check, the SDC read-back and the pin read-back fail their damaged inputs as expected"

# ----------------------------------------------------------------------------
# Project checks and the final revision
# ----------------------------------------------------------------------------

# Scan shift, reset, flat timing and targets (make checks)
include scripts/checks.mk
include scripts/props.mk

# Final revision tree, layout and sign-off (make drop-tree, drop-gds, drop-checks)
include eco/drop.mk

# Release 1.2, the metal-only change of both revisions on release 1.1
include eco/metal1.mk
include eco/metal1_bench.mk

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean:
	rm -rf $(BUILD)/rte_channel $(BUILD)/rte_scene $(BUILD)/rte_core $(BUILD)/placed $(BUILD)/handoff $(DROP_TREE) \
	  $(M1_TREE) $(M1_DROP_TREE) $(M1_NOTES) $(M1_REPEAT)

FORCE:

# ============================================================================
# drop.mk
# Final revision tree, layout and sign-off from eco/drop
# ============================================================================

DROP_TREE    := $(BUILD)/drop
DROP_BUILD   := $(DROP_TREE)/build
DROP_DESIGNS := $(DROP_TREE)/signoff/designs
DROP_PATCHES := $(sort $(wildcard eco/drop/*.patch))
DROP_FOLDERS := rtl model tb tests designs constraints flow signoff scripts doc eco
DROP_FILES   := Makefile README.md

.PHONY: drop-tree drop-bench drop-gds drop-gds-rte_channel drop-gds-rte_core drop-images drop-checks
.PHONY: drop-scene drop-scene-equiv drop-scene-equiv-bad drop-synth-rte_scene
.PHONY: signoff-drop-levels signoff-drop-checks signoff-drop-abstracts $(foreach level,$(LEVELS),signoff-drop-$(level))

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The tree is copied again whenever the content of a source, a patch or these
# scripts changes. Stage outputs under the tree are left in place.
$(DROP_TREE)/tree.stamp: FORCE
	@$(STAMP) $@ $(shell find $(DROP_FOLDERS) -type f -not -path '*/__pycache__/*' | sort) $(DROP_FILES)

# The marker is written last, so a copy that stopped half-way is made again.
# Every level of both revisions is built in the same frozen floorplan, so a
# patch that reaches flow/frozen stops the copy.
$(DROP_TREE)/tree.done: $(DROP_TREE)/tree.stamp
	rm -f $@
	rm -rf $(addprefix $(DROP_TREE)/,$(DROP_FOLDERS) $(DROP_FILES))
	cp -r $(DROP_FOLDERS) $(DROP_FILES) $(DROP_TREE)/
	for patch in $(DROP_PATCHES); do \
	  patch -d $(DROP_TREE) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	diff -r flow/frozen $(DROP_TREE)/flow/frozen
	cd $(DROP_TREE) && python3 model/selftest.py
	cd $(DROP_TREE) && python3 model/gen_cases.py
	python3 eco/tree_designs.py $(DROP_TREE) $(DROP_DESIGNS)
	touch $@

drop-tree: $(DROP_TREE)/tree.done

# The testbench reads its cases from build/drop/tests/cases, so the tree must
# stay at build/drop for these runs
drop-bench: drop-tree
	for level in $(LEVELS); do \
	  signoff run signoff/$${level}_drop.toml --only lock,design,bench --out $(BUILD)/signoff-drop-$$level || exit 1; \
	done

# ----------------------------------------------------------------------------
# Layout of the final revision
# ----------------------------------------------------------------------------

# The tree's own Makefile builds each level in build/drop/build
drop-gds: drop-gds-rte_channel drop-scene drop-gds-rte_core

drop-gds-rte_channel: drop-tree
	$(MAKE) -C $(DROP_TREE) gds-rte_channel

# The top reads the partitions' views, so the scene must be in place first
drop-gds-rte_core: drop-gds-rte_channel drop-scene
	$(MAKE) -C $(DROP_TREE) gds-rte_core

drop-images: drop-gds
	$(MAKE) -C $(DROP_TREE) images

drop-checks: drop-gds
	$(MAKE) -C $(DROP_TREE) checks

# ----------------------------------------------------------------------------
# Scene partition of the final revision
# ----------------------------------------------------------------------------

# The patches leave the scene's RTL alone but for REVISION, which only the top
# reads. The drop's scene netlist is proved equal to the base's, and the base's
# routed scene is then copied into the tree with its stamps and dates, so the
# tree's Makefile finds it up to date. DROP_SCENE=rebuild builds it there.
DROP_SCENE ?= carry
SCENE_BASE := $(BUILD)/rte_scene
SCENE_DROP := $(DROP_BUILD)/rte_scene

ifeq ($(DROP_SCENE),carry)
drop-scene: $(SCENE_DROP)/carry.done
else ifeq ($(DROP_SCENE),rebuild)
drop-scene: drop-tree
	$(MAKE) -C $(DROP_TREE) gds-rte_scene
else
$(error DROP_SCENE is carry or rebuild, not $(DROP_SCENE))
endif

drop-synth-rte_scene: drop-tree
	$(MAKE) -C $(DROP_TREE) synth-rte_scene

drop-scene-equiv: $(SCENE_DROP)/equiv.done

$(SCENE_DROP)/equiv.stamp: $(SCENE_BASE)/synth.v FORCE | drop-synth-rte_scene
	@$(STAMP) $@ $(SCENE_BASE)/synth.v $(SCENE_DROP)/synth.v eco/equiv_netlists.tcl eco/clock_gate_proof.v

$(SCENE_DROP)/equiv.done: $(SCENE_DROP)/equiv.stamp
	rm -f $@
	LEVEL=rte_scene BASE_NETLIST=$(SCENE_BASE)/synth.v DROP_NETLIST=$(SCENE_DROP)/synth.v \
	  $(YOSYS) -l $(SCENE_DROP)/equiv.log -c eco/equiv_netlists.tcl > /dev/null 2>&1 || \
	  (grep -E "ERROR|unproven" $(SCENE_DROP)/equiv.log | tail -20; false)
	grep -A2 "Executing EQUIV_STATUS" $(SCENE_DROP)/equiv.log | tail -2
	touch $@

# A copy of the base's netlist with one XOR gate made an XNOR must fail
drop-scene-equiv-bad: $(SCENE_BASE)/synth.v
	@mkdir -p $(CHECKS)/bad
	if LEVEL=rte_scene BASE_NETLIST=$< DROP_NETLIST=$< DAMAGE=tests/cases/equiv_damage.tcl \
	  $(YOSYS) -l $(CHECKS)/bad/equiv.log -c eco/equiv_netlists.tcl > /dev/null 2>&1; then \
	  echo "equiv_netlists.tcl proved a damaged netlist equal"; exit 1; fi
	grep -q "^Damage: drop/" $(CHECKS)/bad/equiv.log
	grep -qE "^ERROR: Found [0-9]+ unproven .equiv cells" $(CHECKS)/bad/equiv.log
	@echo "equiv_netlists.tcl fails the damaged scene netlist as expected"

# Routed database, its netlist, parasitics, GDS and views
SCENE_VIEWS := $(addprefix $(SCENE_BASE)/,final.odb final.def final.v final.spef final.gds rte_scene.lef \
  rte_scene_ss.lib rte_scene_tt.lib rte_scene_ff.lib rte_scene_clock_ss.txt rte_scene_clock_ff.txt)

# The drop's own synthesis, its proof and the carry stay in place
SCENE_OWN := synth.stamp synth.v synth.log synth_check.txt synth_stat.txt abc.constr \
  equiv.stamp equiv.done equiv.log carry.stamp carry.done carry_stamps.txt

# Stamps of the stages that the tree's Makefile must find unchanged, and the
# outputs that are held while it computes them
SCENE_STAMPS  := $(foreach stage,floorplan pdn place cts grt drt eco1 eco final gds abstract,build/rte_scene/$(stage).stamp)
SCENE_OUTPUTS := $(foreach file,synth.v floorplan.odb pdn.odb place.odb cts.odb grt.odb drt.odb eco1.odb eco.odb \
  final.odb final.def final.v final.spef final.gds,build/rte_scene/$(file))

$(SCENE_DROP)/carry.stamp: $(SCENE_VIEWS) $(SCENE_DROP)/equiv.done FORCE
	@$(STAMP) $@ $(SCENE_VIEWS) $(SCENE_DROP)/equiv.stamp

# Every file of the base's scene but its synthesis is copied with its date, so
# each stage stays older than the stamp after it. If the tree's Makefile then
# computes a different stamp (the base was built from other scripts, or the
# netlists differ in text alone), it would rebuild the scene over the copy:
# the copy is removed and the carry fails.
$(SCENE_DROP)/carry.done: $(SCENE_DROP)/carry.stamp
	rm -f $@
	find $(SCENE_DROP) -maxdepth 1 -type f $(foreach name,$(SCENE_OWN),-not -name '$(name)') -delete
	find $(SCENE_BASE) -maxdepth 1 -type f $(foreach name,$(SCENE_OWN),-not -name '$(name)') -exec cp -p {} $(SCENE_DROP)/ \;
	cd $(DROP_TREE) && sha256sum $(SCENE_STAMPS) > build/rte_scene/carry_stamps.txt
	$(MAKE) -C $(DROP_TREE) --no-print-directory $(addprefix -o ,$(SCENE_OUTPUTS)) $(SCENE_STAMPS)
	(cd $(DROP_TREE) && sha256sum --check --quiet build/rte_scene/carry_stamps.txt) || \
	  { echo "the tree's Makefile would rebuild the carried scene"; \
	    find $(SCENE_DROP) -maxdepth 1 -type f $(foreach name,$(SCENE_OWN),-not -name '$(name)') -delete; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Sign-off of the final revision
# ----------------------------------------------------------------------------

# Each [frozen] table starts from the base's database of its level. The figures
# are recorded under the names rte_*-drop in the same runs/signoff.csv.
signoff-drop-levels: $(foreach level,$(LEVELS),signoff-drop-$(level)) signoff-drop-checks signoff-drop-abstracts
	@status=0; for level in $(LEVELS); do \
	  grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/$${level}_drop.log || { echo "$$level of the final revision is not signed off"; status=1; }; \
	done; exit $$status

signoff-drop-rte_channel: drop-gds-rte_channel $(BUILD)/rte_channel/final.odb
	$(MAKE) -C $(DROP_TREE) gds-rte_channel image-rte_channel
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/rte_channel_drop.toml --record > $(SIGNOFF_LOGS)/rte_channel_drop.log 2>&1 || true
	tail -4 $(SIGNOFF_LOGS)/rte_channel_drop.log

signoff-drop-rte_scene: drop-scene $(BUILD)/rte_scene/final.odb
	$(MAKE) -C $(DROP_TREE) image-rte_scene
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/rte_scene_drop.toml --record > $(SIGNOFF_LOGS)/rte_scene_drop.log 2>&1 || true
	tail -4 $(SIGNOFF_LOGS)/rte_scene_drop.log

# The top's levels check reads the runs of the final revision's partitions
signoff-drop-rte_core: drop-gds-rte_core signoff-drop-rte_channel signoff-drop-rte_scene $(BUILD)/rte_core/final.odb
	$(MAKE) -C $(DROP_TREE) gds-rte_core image-rte_core
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/rte_core_drop.toml --record > $(SIGNOFF_LOGS)/rte_core_drop.log 2>&1 || true
	tail -4 $(SIGNOFF_LOGS)/rte_core_drop.log

# The checks read the layouts only, so they run beside the top's sign-off
signoff-drop-checks: drop-gds
	$(MAKE) -C $(DROP_TREE) checks

# The final revision's hand-off set takes every level's abstract and timing
# views, the top's among them, from the tree's build folder
signoff-drop-abstracts: drop-gds
	$(MAKE) -C $(DROP_TREE) abstracts

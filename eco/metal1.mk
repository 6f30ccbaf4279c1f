# ============================================================================
# metal1.mk
# Release 1.2: the first metal-only change of both revisions, on the spare
# cells of release 1.1 (specification, Metal-only changes and release 1.2)
# ============================================================================

# The change's sources are a patch set of their own, applied after the final
# revision's patches in that revision's tree. Release 1.1's sources stay as
# they are, since its routed databases are the change's start.
M1_PATCHES    := $(sort $(wildcard eco/metal1/*.patch))
M1_TREE       := $(BUILD)/metal1
M1_DROP_TREE  := $(BUILD)/metal1_drop

.PHONY: metal1-trees metal1-tree metal1-drop-tree

# ----------------------------------------------------------------------------
# Patched copies of the sources
# ----------------------------------------------------------------------------

# tree name, tree folder, patches; the bench reads its cases from the tree's
# own tests/cases, so the case folder of the testbench is pointed there
define metal1_tree_rules
$(2)/tree.stamp: FORCE
	@mkdir -p $(2)
	@$(STAMP) $$@ $$(shell find $(DROP_FOLDERS) -type f -not -path '*/__pycache__/*' | sort) $(DROP_FILES)

$(2)/tree.done: $(2)/tree.stamp
	rm -f $$@
	rm -rf $$(addprefix $(2)/,$(DROP_FOLDERS) $(DROP_FILES))
	cp -r $(DROP_FOLDERS) $(DROP_FILES) $(2)/
	for patch in $(3); do \
	  patch -d $(2) -p1 --batch --forward --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	diff -r flow/frozen $(2)/flow/frozen
	sed -i 's|string folder = {"[^"]*tests/cases/"|string folder = {"$(2)/tests/cases/"|' $(2)/tb/rte_core_tb.sv
	grep -q 'string folder = {"$(2)/tests/cases/"' $(2)/tb/rte_core_tb.sv
	cd $(2) && python3 model/selftest.py
	cd $(2) && python3 model/gen_cases.py
	python3 eco/tree_designs.py $(2) $(2)/signoff/designs
	touch $$@

$(1): $(2)/tree.done
endef

$(eval $(call metal1_tree_rules,metal1-tree,$(M1_TREE),$(M1_PATCHES)))
$(eval $(call metal1_tree_rules,metal1-drop-tree,$(M1_DROP_TREE),$(DROP_PATCHES) $(M1_PATCHES)))

metal1-trees: metal1-tree metal1-drop-tree

# The bench of release 1.2 at every level of both revisions, side by side
.PHONY: metal1-benches
metal1-benches: metal1-trees
	@mkdir -p $(BUILD)/ci
	status=0; pids=; \
	for level in $(LEVELS); do \
	  for config in $${level}_1_2 $${level}_drop_1_2; do \
	    signoff run signoff/$$config.toml --only lock,design,bench --out $(BUILD)/signoff-bench-$$config \
	      > $(BUILD)/ci/$$config.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do for config in $${level}_1_2 $${level}_drop_1_2; do \
	  tail -1 $(BUILD)/ci/$$config.log; \
	  grep -q "^PASS  bench" $(BUILD)/ci/$$config.log || status=1; \
	done; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Layout change of each changed level
# ----------------------------------------------------------------------------

# The stage runs inside the tree, whose build folder is release 1.2's; it
# starts from release 1.1's final database of the same level. The scene is
# changed once, in the base's tree, and the final revision reads it there.
# The channels are release 1.1's: each tree's build folder links to them.
M1_STAGE_SCRIPTS := flow/metal_eco.tcl flow/metal_route.py flow/metal_check.tcl flow/metal_finish.tcl $(STAGE_SCRIPTS)
M1_VIEW_FILES    := rte_scene.lef rte_scene_ss.lib rte_scene_tt.lib rte_scene_ff.lib \
  rte_scene_clock_ss.txt rte_scene_clock_ff.txt
M1_SCENE_FILES   := final.odb final.def final.v final.spef final.gds $(M1_VIEW_FILES)
M1_SCENE         := $(M1_TREE)/build/rte_scene

.PHONY: metal1-links metal1-netlists metal1-gds metal1-views

# tree, release 1.1's channel folder seen from the tree's build folder
define metal1_link_rules
$(1)/build/rte_channel: $(1)/tree.done
	@mkdir -p $(1)/build
	ln -sfn $(2) $$@
endef

$(eval $(call metal1_link_rules,$(M1_TREE),../../rte_channel))
$(eval $(call metal1_link_rules,$(M1_DROP_TREE),../../drop/build/rte_channel))

# The final revision's tree keeps its own scene synthesis for equiv, and
# links the shared layout and views
$(M1_DROP_TREE)/build/rte_scene/layout.done: $(addprefix $(M1_SCENE)/,$(M1_SCENE_FILES))
	@mkdir -p $(dir $@)
	for file in $(M1_SCENE_FILES); do ln -sfn ../../../metal1/build/rte_scene/$$file $(dir $@)$$file || exit 1; done
	touch $@

metal1-links: $(M1_TREE)/build/rte_channel $(M1_DROP_TREE)/build/rte_channel $(M1_DROP_TREE)/build/rte_scene/layout.done

# Route passes of a change: folder, level, start database. Each pass routes
# the touched nets around blockages at the misses of the passes before it,
# and flow/metal_check.tcl then compares the router's markers around them
# with the start's; the stage fails if misses remain after the last pass.
M1_ROUTE_PASSES := 4

define metal1_route
cd $(1) && NUM_CORES=$(THREADS_$(2)) LEVEL=$(2) DATABASE=$(CURDIR)/$(3) REPORT=build/$(2)/metal_check_start.rpt \
  $(OPENROAD) flow/metal_check.tcl > build/$(2)/metal_check_start.log 2>&1 || (tail -20 build/$(2)/metal_check_start.log; false)
	cd $(1) && rm -f build/$(2)/metal_blockages.txt && touch build/$(2)/metal_blockages.txt && pass=1 && \
while :; do \
  NUM_CORES=$(THREADS_$(2)) LEVEL=$(2) START_DEF=$(CURDIR)/$(3:.odb=.def) BLOCKAGES=build/$(2)/metal_blockages.txt \
    openroad -no_init -python -exit flow/metal_route.py > build/$(2)/metal_route_$$$$pass.log 2>&1 || \
    { tail -20 build/$(2)/metal_route_$$$$pass.log; exit 1; }; \
  grep -q "^metal route: .* nets given back their wiring" build/$(2)/metal_route_$$$$pass.log || exit 1; \
  ! grep -q "^\[ERROR" build/$(2)/metal_route_$$$$pass.log || exit 1; \
  NUM_CORES=$(THREADS_$(2)) LEVEL=$(2) DATABASE=build/$(2)/metal.odb REPORT=build/$(2)/metal_check_$$$$pass.rpt \
    ALLOWED=build/$(2)/metal_check_start.rpt BLOCKAGES_OUT=build/$(2)/metal_blockages_$$$$pass.txt \
    $(OPENROAD) flow/metal_check.tcl > build/$(2)/metal_check_$$$$pass.log 2>&1 || \
    { tail -20 build/$(2)/metal_check_$$$$pass.log; exit 1; }; \
  tail -1 build/$(2)/metal_check_$$$$pass.log; \
  grep -q "^metal check: .* markers in the box, 0 misses" build/$(2)/metal_check_$$$$pass.log && break; \
  [ $$$$pass -lt $(M1_ROUTE_PASSES) ] || { echo "metal route: misses remain after $$$$pass passes"; exit 1; }; \
  cat build/$(2)/metal_blockages_$$$$pass.txt >> build/$(2)/metal_blockages.txt; \
  pass=$$$$((pass + 1)); \
done
endef

# tree, level, start database, change list, extra inputs of the GDS (the
# top's scene), sign-off configuration and its settings for the netlist's
# equiv
define metal1_stage_rules
$(1)/build/$(2)/synth.v: $(1)/tree.done
	$(MAKE) -C $(1) synth-$(2)

# The edited netlist before any routing, held by sign-off's equiv to the
# tree's synthesized RTL
$(1)/build/$(2)/netlist.stamp: $(3) $(1)/tree.done FORCE
	@mkdir -p $(1)/build/$(2)
	@$(STAMP) $$@ $(3) $(4) $(M1_STAGE_SCRIPTS)

$(1)/build/$(2)/netlist/final.odb: $(1)/build/$(2)/netlist.stamp
	cd $(1) && NUM_CORES=$(THREADS_$(2)) LEVEL=$(2) START_DB=$(CURDIR)/$(3) CHANGE=$(4) METAL_STAGE=netlist \
	  $(OPENROAD) flow/metal_eco.tcl > build/$(2)/metal_netlist.log 2>&1 || (tail -20 build/$(2)/metal_netlist.log; false)

$(1)/build/$(2)/netlist_equiv.done: $(1)/build/$(2)/netlist/final.odb $(1)/build/$(2)/synth.v
	rm -f $$@
	signoff run signoff/$(6).toml -D layout=$(1)/build/$(2)/netlist $(7) --only equiv \
	  --out $(1)/build/$(2)/netlist_equiv > $(1)/build/$(2)/netlist_equiv.log 2>&1 || true
	tail -4 $(1)/build/$(2)/netlist_equiv.log
	grep -q "^PASS  equiv" $(1)/build/$(2)/netlist_equiv.log
	touch $$@

# The routed change, its final views and parasitics
# The stage reads no timing, so a top does not wait for the scene's views;
# its GDS takes the scene's
$(1)/build/$(2)/metal.stamp: $(1)/build/$(2)/netlist_equiv.done $(3:.odb=.def) FORCE
	@$(STAMP) $$@ $(3) $(3:.odb=.def) $(4) $(M1_STAGE_SCRIPTS)

# The change's nets are routed alone, every other net's wiring held as it is
$(1)/build/$(2)/final.odb $(1)/build/$(2)/final.def $(1)/build/$(2)/final.v $(1)/build/$(2)/final.spef &: $(1)/build/$(2)/metal.stamp
	cd $(1) && NUM_CORES=$(THREADS_$(2)) LEVEL=$(2) START_DB=$(CURDIR)/$(3) CHANGE=$(4) \
	  $(OPENROAD) flow/metal_eco.tcl > build/$(2)/metal_edit.log 2>&1 || (tail -20 build/$(2)/metal_edit.log; false)
	$(call metal1_route,$(1),$(2),$(3))
	cd $(1) && NUM_CORES=$(THREADS_$(2)) LEVEL=$(2) \
	  $(OPENROAD) flow/metal_finish.tcl > build/$(2)/metal_finish.log 2>&1 || (tail -20 build/$(2)/metal_finish.log; false)

$(1)/build/$(2)/gds.stamp: $(1)/build/$(2)/final.def $(5) FORCE
	@$(STAMP) $$@ $(1)/build/$(2)/final.def $(1)/flow/gds.py $(5)

$(1)/build/$(2)/final.gds: $(1)/build/$(2)/gds.stamp
	cd $(1) && $$$$PYTHON_EXE flow/gds.py $(2) > build/$(2)/gds.log 2>&1 || (tail -20 build/$(2)/gds.log; false)

# One corner a session, as for every level's views
$(1)/build/$(2)/abstract.stamp: $(1)/build/$(2)/final.odb $(5) FORCE
	@$(STAMP) $$@ $(1)/build/$(2)/final.odb $(1)/build/$(2)/final.spef $(1)/flow/abstract.tcl $(5)

$(1)/build/$(2)/$(2).lef $(1)/build/$(2)/$(2)_ss.lib $(1)/build/$(2)/$(2)_tt.lib $(1)/build/$(2)/$(2)_ff.lib $(1)/build/$(2)/$(2)_clock_ss.txt $(1)/build/$(2)/$(2)_clock_ff.txt &: $(1)/build/$(2)/abstract.stamp
	for corner in SS TT FF; do \
	  (cd $(1) && NUM_CORES=$(THREADS_$(2)) LEVEL=$(2) STAGE=final VIEW_DIR=build/$(2) CORNER=$$$$corner \
	    $(OPENROAD) flow/abstract.tcl > build/$(2)/abstract_$$$$corner.log 2>&1) || \
	    { tail -20 $(1)/build/$(2)/abstract_$$$$corner.log; exit 1; }; \
	done

$(1)/build/$(2)/final.png: $(1)/build/$(2)/final.odb
	cd $(1) && NUM_CORES=$(THREADS_$(2)) LEVEL=$(2) STAGE=final $(OPENROAD) flow/image.tcl > build/$(2)/image_final.log 2>&1
	cd $(1) && $$$$PYTHON_EXE flow/image.py $(2) final
endef

M1_TOP_INPUTS      = $(M1_TREE)/build/rte_channel $(addprefix $(M1_SCENE)/,$(M1_SCENE_FILES))
M1_DROP_TOP_INPUTS = $(M1_DROP_TREE)/build/rte_channel $(M1_DROP_TREE)/build/rte_scene/layout.done

$(eval $(call metal1_stage_rules,$(M1_TREE),rte_scene,$(BUILD)/rte_scene/final.odb,eco/metal1/rte_scene.tcl,,rte_scene_1_2,))
$(eval $(call metal1_stage_rules,$(M1_TREE),rte_core,$(BUILD)/rte_core/final.odb,eco/metal1/rte_core.tcl,$(M1_TOP_INPUTS),rte_core_1_2,-D scene=$(BUILD)/rte_scene))
$(eval $(call metal1_stage_rules,$(M1_DROP_TREE),rte_core,$(DROP_BUILD)/rte_core/final.odb,eco/metal1/rte_core_drop.tcl,$(M1_DROP_TOP_INPUTS),rte_core_drop_1_2,-D scene=$(BUILD)/rte_scene))

metal1-netlists: $(M1_SCENE)/netlist_equiv.done $(M1_TREE)/build/rte_core/netlist_equiv.done \
  $(M1_DROP_TREE)/build/rte_core/netlist_equiv.done

metal1-gds: $(M1_SCENE)/final.gds $(M1_TREE)/build/rte_core/final.gds $(M1_DROP_TREE)/build/rte_core/final.gds

metal1-views: $(addprefix $(M1_SCENE)/,$(M1_VIEW_FILES)) $(M1_TREE)/build/rte_core/rte_core.lef \
  $(M1_DROP_TREE)/build/rte_core/rte_core.lef

# ----------------------------------------------------------------------------
# Sign-off of release 1.2
# ----------------------------------------------------------------------------

# Every level of both revisions is signed off under the names rte_*-1.2 and
# rte_*-drop-1.2 in runs/signoff.csv. The channels are release 1.1's layouts
# under the 1.2 trees' sources; the scene is one layout for both revisions.
.PHONY: signoff-metal1-levels metal1-checks metal1-targets $(foreach level,$(LEVELS),signoff-1_2-$(level) signoff-1_2-drop-$(level))


signoff-1_2-rte_channel: metal1-links gds-rte_channel
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/rte_channel_1_2.toml --record > $(SIGNOFF_LOGS)/rte_channel_1_2.log 2>&1 || true
	tail -4 $(SIGNOFF_LOGS)/rte_channel_1_2.log

signoff-1_2-drop-rte_channel: metal1-links drop-gds-rte_channel
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/rte_channel_drop_1_2.toml --record > $(SIGNOFF_LOGS)/rte_channel_drop_1_2.log 2>&1 || true
	tail -4 $(SIGNOFF_LOGS)/rte_channel_drop_1_2.log

signoff-1_2-rte_scene: $(M1_SCENE)/final.gds $(M1_SCENE)/final.png
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/rte_scene_1_2.toml --record > $(SIGNOFF_LOGS)/rte_scene_1_2.log 2>&1 || true
	tail -4 $(SIGNOFF_LOGS)/rte_scene_1_2.log

signoff-1_2-drop-rte_scene: $(M1_SCENE)/final.gds $(M1_DROP_TREE)/build/rte_scene/synth.v metal1-links
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/rte_scene_drop_1_2.toml --record > $(SIGNOFF_LOGS)/rte_scene_drop_1_2.log 2>&1 || true
	tail -4 $(SIGNOFF_LOGS)/rte_scene_drop_1_2.log

# The top's levels check reads its partitions' runs on the same GDS
signoff-1_2-rte_core: $(M1_TREE)/build/rte_core/final.gds $(M1_TREE)/build/rte_core/final.png \
  signoff-1_2-rte_scene signoff-1_2-rte_channel
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/rte_core_1_2.toml --record > $(SIGNOFF_LOGS)/rte_core_1_2.log 2>&1 || true
	tail -4 $(SIGNOFF_LOGS)/rte_core_1_2.log

signoff-1_2-drop-rte_core: $(M1_DROP_TREE)/build/rte_core/final.gds $(M1_DROP_TREE)/build/rte_core/final.png \
  signoff-1_2-drop-rte_scene signoff-1_2-drop-rte_channel
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/rte_core_drop_1_2.toml --record > $(SIGNOFF_LOGS)/rte_core_drop_1_2.log 2>&1 || true
	tail -4 $(SIGNOFF_LOGS)/rte_core_drop_1_2.log

$(M1_DROP_TREE)/build/rte_scene/synth.v: $(M1_DROP_TREE)/tree.done
	$(MAKE) -C $(M1_DROP_TREE) synth-rte_scene

M1_SIGNOFF := $(foreach level,$(LEVELS),rte_$(level:rte_%=%)_1_2 rte_$(level:rte_%=%)_drop_1_2)

signoff-metal1-levels: $(foreach level,$(LEVELS),signoff-1_2-$(level) signoff-1_2-drop-$(level)) \
  metal1-checks metal1-targets metal1-views metal1-scene-equiv
	@status=0; for name in $(M1_SIGNOFF); do \
	  grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/$$name.log || { echo "$$name is not signed off"; status=1; }; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Own checks of release 1.2
# ----------------------------------------------------------------------------

# The checks of every level run in each tree on its build folder, where the
# channel and, in the final revision's tree, the scene are links
M1_CHECKS = $(MAKE) -C $(1) -f scripts/checks.mk BUILD=build NUM_CORES=$(NUM_CORES) \
  OPENROAD="$(OPENROAD)" TARGET_VARIANT=$(2)

metal1-checks: metal1-gds metal1-views metal1-links
	$(call M1_CHECKS,$(M1_TREE),base) checks
	$(call M1_CHECKS,$(M1_DROP_TREE),drop) checks

# The final revision's scene netlist of 1.2 against the base's, as in 1.1
.PHONY: metal1-scene-equiv
metal1-scene-equiv: $(M1_DROP_TREE)/build/rte_scene/equiv.done

$(M1_DROP_TREE)/build/rte_scene/equiv.done: $(M1_SCENE)/synth.v $(M1_DROP_TREE)/build/rte_scene/synth.v eco/equiv_netlists.tcl
	rm -f $@
	LEVEL=rte_scene BASE_NETLIST=$(M1_SCENE)/synth.v DROP_NETLIST=$(M1_DROP_TREE)/build/rte_scene/synth.v \
	  $(YOSYS) -l $(M1_DROP_TREE)/build/rte_scene/equiv.log -c eco/equiv_netlists.tcl > /dev/null 2>&1 || \
	  (grep -E "ERROR|unproven" $(M1_DROP_TREE)/build/rte_scene/equiv.log | tail -20; false)
	grep -A2 "Executing EQUIV_STATUS" $(M1_DROP_TREE)/build/rte_scene/equiv.log | tail -2
	touch $@

# Slack of the change's endpoints and each changed level's worst slack,
# against release 1.1's layout of the same level
M1_TARGETS := $(BUILD)/checks/metal1
M1_TARGET_RUN = python3 scripts/metal_targets.py --jobs $(NUM_CORES) --level $(1) --layout $(2) --start $(3) \
  --change $(2)/build/$(1)/metal_change.txt $(addprefix --endpoint ,$(4)) --out $(M1_TARGETS)/$(5)

M1_SCENE_ENDPOINTS := spare_005_flop/D spare_005_flop/SI 'cfg_rdata[8]$$_DFF_P_/D' 'tap_phase[9]$$_DFF_P_/SI'
M1_TOP_ENDPOINTS   := 'apb_prdata[12]$$_SDFF_PP0_/D'
M1_SCENE_LEAF      := --clock-net clknet_leaf_83_core_clk_regs

metal1-targets: metal1-gds metal1-views metal1-links
	status=0; \
	$(call M1_TARGET_RUN,rte_scene,$(M1_TREE),.,$(M1_SCENE_ENDPOINTS),rte_scene) $(M1_SCENE_LEAF) || status=1; \
	$(call M1_TARGET_RUN,rte_core,$(M1_TREE),.,$(M1_TOP_ENDPOINTS),rte_core) || status=1; \
	$(call M1_TARGET_RUN,rte_core,$(M1_DROP_TREE),$(DROP_TREE),$(M1_TOP_ENDPOINTS),rte_core_drop) || status=1; \
	exit $$status

# A load on the new flag's next state must break its setup bar
.PHONY: metal1-targets-bad
metal1-targets-bad: metal1-gds metal1-views metal1-links
	if $(call M1_TARGET_RUN,rte_scene,$(M1_TREE),.,$(M1_SCENE_ENDPOINTS),bad) \
	  --damage tests/cases/metal_targets_damage.tcl > $(M1_TARGETS)/bad.log 2>&1; then \
	  echo "metal_targets.py passed a slow flag"; exit 1; fi
	grep -q "FAIL  func spare_005_flop/D: setup at SS" $(M1_TARGETS)/bad.log
	grep -q "^METAL TARGETS FAIL" $(M1_TARGETS)/bad.log
	@echo "metal_targets.py fails the slow flag as expected"

# ----------------------------------------------------------------------------
# Layers touched and ECO notes
# ----------------------------------------------------------------------------

M1_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# tree, level, start DEF
define metal1_layer_rules
$(1)/build/$(2)/metal_layers.txt: $(1)/build/$(2)/final.def $(3) scripts/metal_layers.py
	python3 scripts/metal_layers.py $(3) $(1)/build/$(2)/final.def --lef $(M1_TECH_LEF) \
	  --touched $(1)/build/$(2)/metal_touched.txt --out $$@ || (rm -f $$@; false)
endef

$(eval $(call metal1_layer_rules,$(M1_TREE),rte_scene,$(BUILD)/rte_scene/final.def))
$(eval $(call metal1_layer_rules,$(M1_TREE),rte_core,$(BUILD)/rte_core/final.def))
$(eval $(call metal1_layer_rules,$(M1_DROP_TREE),rte_core,$(DROP_BUILD)/rte_core/final.def))

# A moved cell must fail the layer comparison
.PHONY: metal1-layers-bad
metal1-layers-bad: $(M1_SCENE)/final.def
	@mkdir -p $(M1_TARGETS)
	sed '0,/^    - spare_005_buf2 BUFx2_ASAP7_75t_L + PLACED ( \([0-9]*\) /s//    - spare_005_buf2 BUFx2_ASAP7_75t_L + PLACED ( 0 /' \
	  $(M1_SCENE)/final.def > $(M1_TARGETS)/moved_cell.def
	! cmp -s $(M1_SCENE)/final.def $(M1_TARGETS)/moved_cell.def
	if python3 scripts/metal_layers.py $(BUILD)/rte_scene/final.def $(M1_TARGETS)/moved_cell.def --lef $(M1_TECH_LEF) \
	  --out $(M1_TARGETS)/layers_bad.txt > $(M1_TARGETS)/layers_bad.log 2>&1; then \
	  echo "metal_layers.py passed a moved cell"; exit 1; fi
	grep -q "^FAIL  COMPONENTS differ" $(M1_TARGETS)/layers_bad.txt
	@echo "metal_layers.py fails the moved cell as expected"

M1_NOTES := $(BUILD)/metal1_notes

# revision, level, start database, final database, change folder or empty
define metal1_note_rules
$(M1_NOTES)/$(1)/$(2)_eco.txt: $(4) scripts/eco_note.py $(if $(5),$(5)/metal_change.txt $(5)/metal_layers.txt)
	python3 scripts/eco_note.py --level $(2) --release 1.2 --start $(3) --final $(4) \
	  $(if $(5),--change $(5)/metal_change.txt --layers $(5)/metal_layers.txt) --out $$@
endef

$(eval $(call metal1_note_rules,base,rte_channel,$(BUILD)/rte_channel/final.odb,$(M1_TREE)/build/rte_channel/final.odb,))
$(eval $(call metal1_note_rules,base,rte_scene,$(BUILD)/rte_scene/final.odb,$(M1_SCENE)/final.odb,$(M1_SCENE)))
$(eval $(call metal1_note_rules,base,rte_core,$(BUILD)/rte_core/final.odb,$(M1_TREE)/build/rte_core/final.odb,$(M1_TREE)/build/rte_core))
$(eval $(call metal1_note_rules,drop,rte_channel,$(DROP_BUILD)/rte_channel/final.odb,$(M1_DROP_TREE)/build/rte_channel/final.odb,))
$(eval $(call metal1_note_rules,drop,rte_scene,$(DROP_BUILD)/rte_scene/final.odb,$(M1_SCENE)/final.odb,$(M1_SCENE)))
$(eval $(call metal1_note_rules,drop,rte_core,$(DROP_BUILD)/rte_core/final.odb,$(M1_DROP_TREE)/build/rte_core/final.odb,$(M1_DROP_TREE)/build/rte_core))

M1_NOTE_FILES = $(foreach level,$(LEVELS),$(M1_NOTES)/$(1)/$(level)_eco.txt)

# ----------------------------------------------------------------------------
# Comparison and hand-off of release 1.2
# ----------------------------------------------------------------------------

# Both revisions of 1.2 against each other, and each against flow/frozen
.PHONY: compare-metal1 handoff-metal1 handoff-metal1-drop
compare-metal1: metal1-gds metal1-links
	$(MAKE) compare COMPARE_BASE=$(M1_TREE)/build COMPARE_DROP=$(M1_DROP_TREE)/build COMPARE_LOGS=$(BUILD)/compare/metal1
	$(MAKE) compare-frozen COMPARE_BASE=$(M1_TREE)/build COMPARE_LOGS=$(BUILD)/compare/metal1
	$(MAKE) compare-frozen COMPARE_BASE=$(M1_DROP_TREE)/build COMPARE_LOGS=$(BUILD)/compare/metal1_drop

handoff-metal1: $(call M1_NOTE_FILES,base)
	$(MAKE) $(HANDOFF_MAKE) REVISION=metal1 TREE=$(M1_TREE) ECO_NOTES=$(M1_NOTES)/base all
	$(MAKE) $(HANDOFF_MAKE) REVISION=metal1 TREE=$(M1_TREE) ECO_NOTES=$(M1_NOTES)/base check

handoff-metal1-drop: $(call M1_NOTE_FILES,drop)
	$(MAKE) $(HANDOFF_MAKE) REVISION=metal1_drop TREE=$(M1_DROP_TREE) ECO_NOTES=$(M1_NOTES)/drop all
	$(MAKE) $(HANDOFF_MAKE) REVISION=metal1_drop TREE=$(M1_DROP_TREE) ECO_NOTES=$(M1_NOTES)/drop check

# Each check of release 1.2 on its bad input
.PHONY: metal1-bad
metal1-bad: metal1-targets-bad metal1-layers-bad

# ----------------------------------------------------------------------------
# Repeat of the layout change
# ----------------------------------------------------------------------------

# Each changed level's stage runs a second time in a copy of its tree, from
# the same start and change list, and every output must be identical
M1_REPEAT := $(BUILD)/metal1_repeat

# tree, level, start database, change list, repeat folder
define metal1_repeat_rules
$(5)/build/$(2)/final.gds: $(1)/build/$(2)/final.gds
	rm -rf $(5)
	mkdir -p $(5)/build/$(2)
	cd $(1) && tar cf - --exclude=./build . | (cd $(CURDIR)/$(5) && tar xf -)
	for part in rte_scene rte_channel; do \
	  [ "$$$$part" = "$(2)" ] || ln -sfn $(CURDIR)/$(1)/build/$$$$part $(5)/build/$$$$part; done
	cp $(1)/build/$(2)/synth.v $(5)/build/$(2)/
	cd $(5) && NUM_CORES=$(THREADS_$(2)) LEVEL=$(2) START_DB=$(CURDIR)/$(3) CHANGE=$(4) \
	  $(OPENROAD) flow/metal_eco.tcl > build/$(2)/metal_edit.log 2>&1
	$(call metal1_route,$(5),$(2),$(3))
	cd $(5) && NUM_CORES=$(THREADS_$(2)) LEVEL=$(2) $(OPENROAD) flow/metal_finish.tcl > build/$(2)/metal_finish.log 2>&1
	cd $(5) && $$$$PYTHON_EXE flow/gds.py $(2) > build/$(2)/gds.log 2>&1
endef

$(eval $(call metal1_repeat_rules,$(M1_TREE),rte_scene,$(BUILD)/rte_scene/final.odb,eco/metal1/rte_scene.tcl,$(M1_REPEAT)/scene))
$(eval $(call metal1_repeat_rules,$(M1_TREE),rte_core,$(BUILD)/rte_core/final.odb,eco/metal1/rte_core.tcl,$(M1_REPEAT)/base))
$(eval $(call metal1_repeat_rules,$(M1_DROP_TREE),rte_core,$(DROP_BUILD)/rte_core/final.odb,eco/metal1/rte_core_drop.tcl,$(M1_REPEAT)/drop))

.PHONY: metal1-repeat metal1-repeat-builds
metal1-repeat-builds: $(M1_REPEAT)/scene/build/rte_scene/final.gds $(M1_REPEAT)/base/build/rte_core/final.gds \
  $(M1_REPEAT)/drop/build/rte_core/final.gds

metal1-repeat: metal1-repeat-builds
	status=0; \
	python3 scripts/compare_builds.py $(M1_TREE)/build $(M1_REPEAT)/scene/build rte_scene metal $(M1_REPEAT)/rte_scene.txt || status=1; \
	python3 scripts/compare_builds.py $(M1_TREE)/build $(M1_REPEAT)/base/build rte_core metal $(M1_REPEAT)/rte_core.txt || status=1; \
	python3 scripts/compare_builds.py $(M1_DROP_TREE)/build $(M1_REPEAT)/drop/build rte_core metal $(M1_REPEAT)/rte_core_drop.txt || status=1; \
	exit $$status

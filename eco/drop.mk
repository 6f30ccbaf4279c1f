# ============================================================================
# drop.mk
# Final revision tree from the sources and eco/drop
# ============================================================================

DROP_TREE    := $(BUILD)/drop
DROP_DESIGNS := $(DROP_TREE)/signoff/designs
DROP_PATCHES := $(sort $(wildcard eco/drop/*.patch))
DROP_FOLDERS := rtl model tb tests designs constraints flow signoff scripts doc eco
DROP_FILES   := Makefile README.md

.PHONY: drop-tree drop-bench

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

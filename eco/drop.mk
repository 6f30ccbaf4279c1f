# ============================================================================
# drop.mk
# Final revision tree from the sources and eco/drop
# ============================================================================

DROP_TREE    := $(BUILD)/drop
DROP_PATCHES := $(sort $(wildcard eco/drop/*.patch))
DROP_FOLDERS := rtl model tb tests designs constraints flow signoff scripts doc
DROP_FILES   := Makefile README.md
DROP_SCRIPTS := eco/drop.mk eco/tree_designs.py

.PHONY: drop-tree drop-bench

# The tree is copied again whenever the content of a source, a patch or these
# scripts changes. Stage outputs under the tree are left in place.
$(DROP_TREE)/tree.stamp: FORCE
	@$(STAMP) $@ $(shell find $(DROP_FOLDERS) -type f -not -path '*/__pycache__/*' | sort) \
	  $(DROP_FILES) $(DROP_PATCHES) $(DROP_SCRIPTS)

# The marker is written last, so a copy that stopped half-way is made again
$(DROP_TREE)/tree.done: $(DROP_TREE)/tree.stamp
	rm -f $@
	rm -rf $(addprefix $(DROP_TREE)/,$(DROP_FOLDERS) $(DROP_FILES))
	cp -r $(DROP_FOLDERS) $(DROP_FILES) $(DROP_TREE)/
	for patch in $(DROP_PATCHES); do \
	  patch -d $(DROP_TREE) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(DROP_TREE) && python3 model/selftest.py
	cd $(DROP_TREE) && python3 model/gen_cases.py
	python3 eco/tree_designs.py $(DROP_TREE)
	touch $@

drop-tree: $(DROP_TREE)/tree.done

# The testbench reads its cases from build/drop/tests/cases, so the tree must
# stay at build/drop for these runs
drop-bench: drop-tree
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -D variant=drop -D tree=$(DROP_TREE) -D designs=$(DROP_TREE)/designs \
	    --only lock,design,bench || exit 1; \
	done

# ============================================================================
# metal1_bench.mk
# Release 1.2 bench on 1.1 RTL and hand mutants
# ============================================================================

# The tree rules come from metal1.mk, which must be included first
ifndef metal1_tree_rules
$(error eco/metal1_bench.mk needs eco/metal1.mk included before it)
endif

M1_OLD_TREE   := $(BUILD)/metal1_rtl_1_1
M1_MUTANTS    := $(sort $(wildcard tests/cases/metal1_mutants/*.patch))
M1_MUTANT_DIR := $(BUILD)/metal1_mutants

.PHONY: metal1-tree-1_1 metal1-bench-1_1 metal1-mutants

# ----------------------------------------------------------------------------
# Bench program
# ----------------------------------------------------------------------------

# Settings of the sign-off bench check, without its own monitors
M1_VERILATOR := verilator --cc --exe --main --timing --timescale 1ns/1ps \
                -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
                --top-module rte_core_tb --prefix Vbench -o bench
M1_FILES     := python3 $(CURDIR)/scripts/design_files.py designs/rte_core.json
M1_PERIOD    := +period_ns=0.941

# Program obj/bench of a folder that holds rtl, tb and designs
define metal1_program
cd $(1) && $(M1_VERILATOR) --Mdir obj $$($(M1_FILES)) $$($(M1_FILES) bench) > build.log 2>&1 || \
  (tail -5 $(1)/build.log; false)
+$(MAKE) -s -C $(1)/obj -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > $(1)/compile.log 2>&1 || \
  (tail -5 $(1)/compile.log; false)
endef

# ----------------------------------------------------------------------------
# Release 1.2 bench on the 1.1 RTL
# ----------------------------------------------------------------------------

# Each new check must fail here, and no other. The runs start from the
# project's root, as in the sign-off tool, because with the default BUILD the
# bench reads its cases from a relative folder.
M1_OLD_RUNS   := registers delay_limits collisions
M1_NEW_CHECKS := APB read 00(00|03|10):|clamp clear at lag

$(eval $(call metal1_tree_rules,metal1-tree-1_1,$(M1_OLD_TREE),$(filter-out eco/metal1/rtl.patch,$(M1_PATCHES))))

metal1-bench-1_1: $(M1_OLD_TREE)/bench.done

$(M1_OLD_TREE)/bench.done: $(M1_OLD_TREE)/tree.done
	rm -f $@
	rm -rf $(M1_OLD_TREE)/obj
	$(call metal1_program,$(M1_OLD_TREE))
	for run in $(M1_OLD_RUNS); do \
	  log=$(M1_OLD_TREE)/$$run.log; \
	  timeout 600 $(M1_OLD_TREE)/obj/bench +test=$$run $(M1_PERIOD) > $$log 2>&1; \
	  grep -q "^BENCH FAIL" $$log || { echo "run $$run does not fail on the 1.1 RTL"; exit 1; }; \
	  grep -q "MISMATCH APB read 0010: " $$log || { echo "run $$run has no STATUS mismatch"; exit 1; }; \
	  if grep "MISMATCH" $$log | grep -qvE "$(M1_NEW_CHECKS)"; then \
	    echo "run $$run fails on more than the new checks"; exit 1; \
	  fi; \
	  grep -E "MISMATCH|^BENCH FAIL" $$log | sed "s/^/$$run: /"; \
	done
	grep -q "MISMATCH APB read 0000: 52540108, expected 52541108" $(M1_OLD_TREE)/registers.log
	touch $@

# ----------------------------------------------------------------------------
# Hand mutants of the release 1.2 RTL
# ----------------------------------------------------------------------------

# The sign-off tool's mutant draw seldom lands on the few lines of the change,
# so each changed expression has a mutant patch of its own. Every mutant must
# fail its run, and the copy without a mutant must pass every run used here.
# The registers run holds the new checks but for the clear against a set in
# the same cycle, which the collisions run sweeps.
M1_RUN                 := registers
M1_RUN_played_priority := collisions
M1_RUNS                := registers collisions

# name, patch, recipe line that writes the verdict, runs
define metal1_mutant_rules
$(M1_MUTANT_DIR)/$(1)/verdict: $(M1_TREE)/tree.done $(2)
	rm -rf $(M1_MUTANT_DIR)/$(1)
	mkdir -p $(M1_MUTANT_DIR)/$(1)
	cp -r $(M1_TREE)/rtl $(M1_TREE)/tb $(M1_TREE)/designs $(M1_MUTANT_DIR)/$(1)/
	$(if $(2),patch -d $(M1_MUTANT_DIR)/$(1) -p1 --batch --forward --no-backup-if-mismatch < $(2))
	$$(call metal1_program,$(M1_MUTANT_DIR)/$(1))
	for run in $(or $(M1_RUN_$(1)),$(4)); do \
	  timeout 600 $(M1_MUTANT_DIR)/$(1)/obj/bench +test=$$$$run $(M1_PERIOD) > $(M1_MUTANT_DIR)/$(1)/$$$$run.log 2>&1; \
	  echo $$$$? > $(M1_MUTANT_DIR)/$(1)/$$$$run.exit; \
	done
	$(3)
endef

# A mutant is caught when its run prints BENCH FAIL
define metal1_caught
log=$(M1_MUTANT_DIR)/$(1)/$(or $(M1_RUN_$(1)),$(M1_RUN)).log; \
	if grep -q "^BENCH FAIL" $$$$log; then \
	  echo "CAUGHT    $(1): $$$$(grep -m1 MISMATCH $$$$log | sed 's/^.*MISMATCH //')"; \
	else \
	  echo "SURVIVED  $(1): $$$$(tail -1 $$$$log)"; \
	fi > $$@
endef

# The unmutated copy passes each run with exit status 0 and BENCH PASS as its
# last line
define metal1_passed
for run in $(M1_RUNS); do \
	  log=$(M1_MUTANT_DIR)/$(1)/$$$$run.log; \
	  if test "$$$$(cat $(M1_MUTANT_DIR)/$(1)/$$$$run.exit)" = 0 && ! grep -q "BENCH FAIL" $$$$log && \
	     test "$$$$(grep -v '^- ' $$$$log | tail -1)" = "BENCH PASS"; then \
	    echo "PASS      $(1): $$$$run run on the unmutated copy"; \
	  else \
	    echo "FAIL      $(1): $$$$run run, $$$$(grep -m1 -E 'MISMATCH|BENCH FAIL' $$$$log)"; \
	  fi; \
	done > $$@
endef

M1_MUTANT_NAMES := $(basename $(notdir $(M1_MUTANTS)))

$(eval $(call metal1_mutant_rules,unmutated,,$(call metal1_passed,unmutated),$(M1_RUNS)))
$(foreach name,$(M1_MUTANT_NAMES),$(eval $(call metal1_mutant_rules,$(name),tests/cases/metal1_mutants/$(name).patch,$(call metal1_caught,$(name)),$(M1_RUN))))

M1_VERDICTS := $(M1_MUTANT_DIR)/unmutated/verdict $(foreach name,$(M1_MUTANT_NAMES),$(M1_MUTANT_DIR)/$(name)/verdict)

metal1-mutants: $(M1_VERDICTS)
	test $(words $(M1_MUTANT_NAMES)) -gt 0
	cat $(M1_VERDICTS)
	! grep -qvE "^(PASS|CAUGHT) " $(M1_VERDICTS)
	@echo "METAL1 MUTANTS PASS: $(words $(M1_MUTANT_NAMES)) of $(words $(M1_MUTANT_NAMES)) caught"

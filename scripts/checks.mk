# ============================================================================
# checks.mk
# Scan, reset, flat timing and target checks of every level
# ============================================================================

# The checks read each level's final database and netlist. CHECK_STAGE=place
# runs them on the placed ones, with parasitics estimated from placement.
CHECK_STAGE ?= final
CHECKS      := $(BUILD)/checks

CHECK_LEVELS   := rte_channel rte_scene rte_core
SIM_MODELS     := rtl/sim/fakeram_256x64.v rtl/sim/fakeram7_256x34.v
RTL_SIM_MODELS := $(SIM_MODELS) rtl/sim/ICGx1_ASAP7_75t_R.v

# A level's netlists, its own first, then its partitions'
check_parts_rte_core    := rte_core rte_scene rte_channel
check_parts_rte_scene   := rte_scene
check_parts_rte_channel := rte_channel

check_db       = $(BUILD)/$(1)/$(CHECK_STAGE).odb
check_netlists = $(foreach part,$(check_parts_$(1)),--netlist $(BUILD)/$(part)/$(CHECK_STAGE).v)
synth_netlists = $(foreach part,$(check_parts_$(1)),--netlist $(BUILD)/$(part)/synth.v)
check_rtl      = $(addprefix --rtl ,$(shell python3 scripts/design_files.py designs/$(1).json))

.PHONY: checks check-scan check-reset check-flat-timing check-targets check-spares checks-bad
.PHONY: $(foreach level,$(CHECK_LEVELS),check-scan-$(level) check-reset-$(level))

checks: check-scan check-reset check-flat-timing check-targets check-spares

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

check-scan: $(foreach level,$(CHECK_LEVELS),check-scan-$(level))

define scan_check_rules
check-scan-$(1): $(foreach part,$(check_parts_$(1)),$(call check_db,$(part)))
	python3 scripts/scan_shift.py --level $(1) $(call check_netlists,$(1)) $(addprefix --model ,$(SIM_MODELS)) \
	  --threads $(NUM_CORES) --out $(CHECKS)/scan/$(1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_check_rules,$(level))))

# ----------------------------------------------------------------------------
# Spare cells against their rule (specification, Spare cells)
# ----------------------------------------------------------------------------

check-spares: $(foreach level,$(CHECK_LEVELS),$(call check_db,$(level)))
	@mkdir -p $(CHECKS)/spares
	status=0; for level in $(CHECK_LEVELS); do \
	  LEVEL=$$level DATABASE=$(BUILD)/$$level/$(CHECK_STAGE).odb OUT=$(CHECKS)/spares/$$level.txt \
	    $(OPENROAD) scripts/check_spares.tcl > $(CHECKS)/spares/$$level.log 2>&1 || status=1; \
	  tail -1 $(CHECKS)/spares/$$level.txt 2>/dev/null || { echo "SPARE CHECK FAIL: $$level wrote no report"; status=1; }; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Control outputs known after reset, on RTL and netlists
# ----------------------------------------------------------------------------

check-reset: $(foreach level,$(CHECK_LEVELS),check-reset-$(level))

define reset_check_rules
check-reset-$(1): $(foreach part,$(check_parts_$(1)),$(call check_db,$(part)) $(BUILD)/$(part)/synth.v)
	python3 scripts/reset_check.py --level $(1) $(call check_rtl,$(1)) $(addprefix --model ,$(RTL_SIM_MODELS)) \
	  --out $(CHECKS)/reset/$(1)_rtl
	python3 scripts/reset_check.py --level $(1) $(call synth_netlists,$(1)) $(addprefix --model ,$(SIM_MODELS)) \
	  --out $(CHECKS)/reset/$(1)_synth
	python3 scripts/reset_check.py --level $(1) $(call check_netlists,$(1)) $(addprefix --model ,$(SIM_MODELS)) \
	  --out $(CHECKS)/reset/$(1)_$(CHECK_STAGE)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call reset_check_rules,$(level))))

# ----------------------------------------------------------------------------
# Flat timing of the top with its partitions
# ----------------------------------------------------------------------------

# Routed levels bring their extraction, which the kit has for one corner only;
# placed levels get parasitics estimated from placement, with the netlist
# written from the same database
ifeq ($(CHECK_STAGE),final)
check_spef      = $(BUILD)/$(1)/final.spef
flat_netlist    = $(BUILD)/$(1)/final.v
flat_options   := --propagated
else
check_spef      = $(CHECKS)/estimate/$(1).spef
flat_netlist    = $(CHECKS)/estimate/$(1).v
flat_options   := --estimated
endif

# The top is built against the partitions' routed views
check_partition_libs = $(foreach part,rte_scene rte_channel,$(BUILD)/$(part)/$(part)_ss.lib)

$(CHECKS)/estimate/%.spef $(CHECKS)/estimate/%.v: $(BUILD)/%/$(CHECK_STAGE).odb scripts/estimate_spef.tcl
	@mkdir -p $(CHECKS)/estimate
	DATABASE=$< SPEF=$(CHECKS)/estimate/$*.spef NETLIST=$(CHECKS)/estimate/$*.v \
	  EXTRA_LIBS="$(if $(filter rte_core,$*),$(check_partition_libs))" \
	  $(OPENROAD) -threads 1 scripts/estimate_spef.tcl > $(CHECKS)/estimate/$*.log 2>&1 || \
	  (tail -20 $(CHECKS)/estimate/$*.log; false)

check-flat-timing: $(foreach level,$(CHECK_LEVELS),$(call check_spef,$(level)) $(call flat_netlist,$(level)))
	python3 scripts/flat_timing.py $(flat_options) --jobs $(NUM_CORES) --out $(CHECKS)/flat \
	  --top-netlist $(call flat_netlist,rte_core) --top-spef $(call check_spef,rte_core) \
	  --scene-netlist $(call flat_netlist,rte_scene) --scene-spef $(call check_spef,rte_scene) \
	  --channel-netlist $(call flat_netlist,rte_channel) --channel-spef $(call check_spef,rte_channel)

# ----------------------------------------------------------------------------
# Targets that the sign-off command does not measure
# ----------------------------------------------------------------------------

check-targets: $(foreach level,$(CHECK_LEVELS),$(call check_db,$(level)))
	python3 scripts/report_targets.py --out $(CHECKS)/targets --variant $(TARGET_VARIANT) \
	  --top $(call check_db,rte_core) --scene $(call check_db,rte_scene) --channel $(call check_db,rte_channel) \
	  --partition-libs "$(check_partition_libs)" \
	  $(if $(filter final,$(CHECK_STAGE)),--require-routed $(foreach level,$(CHECK_LEVELS),--spef $(level)=$(call check_spef,$(level))))

# ----------------------------------------------------------------------------
# Each check on its bad input
# ----------------------------------------------------------------------------

# Every script must fail its bad input with the failure planted in it
checks-bad: $(if $(filter final,$(CHECK_STAGE)),checks-bad-annotation)
checks-bad: $(call check_db,rte_channel) $(foreach level,$(CHECK_LEVELS),$(call check_spef,$(level)) $(call flat_netlist,$(level)))
	@mkdir -p $(CHECKS)/bad
	if python3 scripts/scan_shift.py --level rte_channel $(call check_netlists,rte_channel) \
	  $(addprefix --model ,$(SIM_MODELS)) --damage tests/cases/scan_crossed_chains.txt \
	  --threads $(NUM_CORES) --out $(CHECKS)/bad/scan > $(CHECKS)/bad/scan.log 2>&1; then \
	  echo "scan_shift.py passed crossed chains"; exit 1; fi
	grep -q "FAIL  chain 3 (core_clk): scan_out\[3\] never repeats scan_in\[3\]" $(CHECKS)/bad/scan.log
	grep -q "FAIL  chain 4 (core_clk)" $(CHECKS)/bad/scan.log && exit 1 || true
	if python3 scripts/scan_shift.py --level rte_channel $(call check_netlists,rte_channel) \
	  $(addprefix --model ,$(SIM_MODELS)) --damage tests/cases/scan_used_spare.txt \
	  --threads $(NUM_CORES) --out $(CHECKS)/bad/scan_spare > $(CHECKS)/bad/scan_spare.log 2>&1; then \
	  echo "scan_shift.py passed a used spare flop outside the chains"; exit 1; fi
	grep -q "FAIL  chains hold [0-9]* flops of the netlist's [0-9]* scan flops" $(CHECKS)/bad/scan_spare.log
	if python3 scripts/reset_check.py --level rte_channel $(call check_rtl,rte_channel) \
	  $(addprefix --model ,$(RTL_SIM_MODELS)) --damage tests/cases/reset_lost_state.txt \
	  --out $(CHECKS)/bad/reset > $(CHECKS)/bad/reset.log 2>&1; then \
	  echo "reset_check.py passed a state without reset"; exit 1; fi
	grep -q "FAIL  unknown cfg_ack" $(CHECKS)/bad/reset.log
	if python3 scripts/flat_timing.py $(flat_options) --mode func --corner SS --out $(CHECKS)/bad/flat \
	  --damage tests/cases/flat_timing_slow_channel.tcl \
	  --top-netlist $(call flat_netlist,rte_core) --top-spef $(call check_spef,rte_core) \
	  --scene-netlist $(call flat_netlist,rte_scene) --scene-spef $(call check_spef,rte_scene) \
	  --channel-netlist $(call flat_netlist,rte_channel) --channel-spef $(call check_spef,rte_channel) \
	  > $(CHECKS)/bad/flat.log 2>&1; then \
	  echo "flat_timing.py passed a slow channel"; exit 1; fi
	grep -q "FAIL  func SS: setup slack" $(CHECKS)/bad/flat.log
	if python3 scripts/report_targets.py --out $(CHECKS)/bad/targets --damage tests/cases/targets_damage.tcl \
	  --top $(call check_db,rte_core) --scene $(call check_db,rte_scene) --channel $(call check_db,rte_channel) \
	  --partition-libs "$(check_partition_libs)" > $(CHECKS)/bad/targets.log 2>&1; then \
	  echo "report_targets.py passed a damaged floorplan"; exit 1; fi
	grep -q "FAIL  SLVT share of cells, rte_channel" $(CHECKS)/bad/targets.log
	grep -q "FAIL  Channel between partitions, u_channel1 to u_scene" $(CHECKS)/bad/targets.log
	grep -q "FAIL  Orientation, rte_channel u_pattern" $(CHECKS)/bad/targets.log
	LEVEL=rte_channel DATABASE=$(call check_db,rte_channel) OUT=$(CHECKS)/bad/spares.txt \
	  DAMAGE=tests/cases/spare_damage.tcl $(OPENROAD) scripts/check_spares.tcl > $(CHECKS)/bad/spares.log 2>&1 && \
	  { echo "check_spares.tcl passed damaged spares"; exit 1; } || true
	grep -q "FAIL  spare_001_nand2 is NAND2x2_ASAP7_75t_L, not NAND2x1_ASAP7_75t_L" $(CHECKS)/bad/spares.txt
	grep -q "FAIL  spare_002_inv1 is not dont_touch" $(CHECKS)/bad/spares.txt
	grep -q "FAIL  spare_003_flop is dont_touch" $(CHECKS)/bad/spares.txt
	grep -q "FAIL  spare_004 has no xor2" $(CHECKS)/bad/spares.txt
	grep -q "FAIL  spare_005_nor2 is used but keeps 1 inputs on spare_005_tie_lo" $(CHECKS)/bad/spares.txt
	grep -q "SPARE CHECK FAIL" $(CHECKS)/bad/spares.txt
	@echo "every check fails its bad input"

# Extracted parasitics only: a loaded net without them must fail the flat
# timing check (estimated parasitics cover every net)
.PHONY: checks-bad-annotation
checks-bad-annotation: $(foreach level,$(CHECK_LEVELS),$(call check_spef,$(level)) $(call flat_netlist,$(level)))
	@mkdir -p $(CHECKS)/bad
	if python3 scripts/flat_timing.py $(flat_options) --mode func --corner FF --out $(CHECKS)/bad/flat_unannotated \
	  --damage tests/cases/flat_timing_unannotated.tcl \
	  --top-netlist $(call flat_netlist,rte_core) --top-spef $(call check_spef,rte_core) \
	  --scene-netlist $(call flat_netlist,rte_scene) --scene-spef $(call check_spef,rte_scene) \
	  --channel-netlist $(call flat_netlist,rte_channel) --channel-spef $(call check_spef,rte_channel) \
	  > $(CHECKS)/bad/flat_unannotated.log 2>&1; then \
	  echo "flat_timing.py passed a net without parasitics"; exit 1; fi
	grep -q "FAIL  func FF: 2 nets without parasitics" $(CHECKS)/bad/flat_unannotated.log

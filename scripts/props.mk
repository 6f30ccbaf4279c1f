# ============================================================================
# props.mk
# Bound property bench on the RTL and its mutants
# ============================================================================

PROPS := $(BUILD)/props

.PHONY: props props-bad props-drop

# Every run of the design's bench, with the properties bound into the RTL
props:
	python3 scripts/props.py --out $(PROPS) --threads $(NUM_CORES)

# Each mutant patch must fail the run on its own property
props-bad:
	python3 scripts/props.py --out $(PROPS) --threads $(NUM_CORES) --mutants tests/cases/mutants

# The final revision's tree, whose bench reads its cases from build/drop
props-drop: drop-tree
	python3 scripts/props.py --out $(PROPS)-drop --threads $(NUM_CORES) \
	  --design $(DROP_DESIGNS)/rte_core.json

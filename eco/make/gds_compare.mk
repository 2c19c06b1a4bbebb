# Layer-by-layer comparison of the top's merged GDS of release 1.6 with that of its metal-only
# change, and its wrong inputs
#
# The GDS files are not prerequisites: a missing one stops the comparison.

.PHONY: gds-compare test-gds-compare

GDS_COMPARE := $(BUILD)/gds_compare
GDS_COMPARE_ECO := $(BUILD)/roif_top_eco2/layout/roif_top.gds

gds-compare:
	@mkdir -p $(GDS_COMPARE)
	$(KLAYOUT_PYTHON) scripts/gds_compare.py --base $(TOP_GDS) --eco $(GDS_COMPARE_ECO) --top $(TOP) \
	  --json $(GDS_COMPARE)/roif_top_eco2.json > $(GDS_COMPARE)/roif_top_eco2.txt; status=$$?; \
	  cat $(GDS_COMPARE)/roif_top_eco2.txt; exit $$status

test-gds-compare:
	BUILD=$(BUILD) TOP_GDS=$(TOP_GDS) PYTHON_EXE=$(KLAYOUT_PYTHON) sh scripts/test_gds_compare.sh

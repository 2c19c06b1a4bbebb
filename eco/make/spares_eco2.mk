# Spare report of ECO 2's top (release 1.7), as flow/spares.mk held it at release 1.7
.PHONY: spare-report-eco
# The top's metal-only change of release 1.7 against release 1.6's final DEF
SPARE_ECO_DEF := $(BUILD)/roif_top_eco2/layout/12_fill.def

spare-report-eco:
	@mkdir -p $(SPARE_REPORT)
	$(spare_report) --level $(TOP) --def $(SPARE_ECO_DEF) --base $(TOP_FINAL).def --lef $(ENGINE_LEF) \
	  --json $(SPARE_REPORT)/roif_top_eco2.json --inventory $(SPARE_REPORT)/roif_top_eco2.csv \
	  > $(SPARE_REPORT)/roif_top_eco2.txt; status=$$?; cat $(SPARE_REPORT)/roif_top_eco2.txt; exit $$status

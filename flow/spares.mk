# Spare-cell report of both routed levels and its wrong inputs
#
# The report reads the final DEFs and fails on a miss (scripts/spare_report.py). As with the
# checks in verify.mk, the layouts are not prerequisites: a missing DEF stops the report. A fault
# under a row of signoff/project_pending is printed OPEN and passes, and a row with nothing under it fails.

.PHONY: spare-report spare-report-engine spare-report-top test-spare-report

SPARE_REPORT := $(BUILD)/spare_report
SPARE_PENDING := signoff/project_pending
spare_report = python3 scripts/spare_report.py --pending $(SPARE_PENDING)

spare-report: spare-report-engine spare-report-top

spare-report-engine:
	@mkdir -p $(SPARE_REPORT)
	$(spare_report) --level $(ENGINE) --def $(ENGINE_FINAL).def --json $(SPARE_REPORT)/$(ENGINE).json \
	  > $(SPARE_REPORT)/$(ENGINE).txt; status=$$?; cat $(SPARE_REPORT)/$(ENGINE).txt; exit $$status

spare-report-top:
	@mkdir -p $(SPARE_REPORT)
	$(spare_report) --level $(TOP) --def $(TOP_FINAL).def --lef $(ENGINE_LEF) --json $(SPARE_REPORT)/$(TOP).json \
	  > $(SPARE_REPORT)/$(TOP).txt; status=$$?; cat $(SPARE_REPORT)/$(TOP).txt; exit $$status

test-spare-report:
	BUILD=$(BUILD) sh scripts/test_spare_report.sh

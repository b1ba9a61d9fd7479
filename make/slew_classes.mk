# =============================================================================
# slew_classes.mk  Sign-off's data slew pins by cause
# =============================================================================

SIGNOFF_OUT   ?= build/signoff/denc
SLEW_CLASSES  ?= build/slew_classes
SLEW_SPEF     ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SLEW_REPORT   ?= $(SIGNOFF_OUT)/timing/func/SS/max_slew.rpt
SLEW_SUMMARY  ?= $(SIGNOFF_OUT)/report.json
SLEW_ITEM     ?= slew/func/SS
GRT_ODB       ?= $(dir $(FINAL_ODB))../base/5_1_grt.odb
GRT_SDC       ?= $(GRT_ODB:.odb=.sdc)

.PHONY: slew-classes

# The flow's estimate comes from a session on the global-route database, the
# rest from one on the judged layout and its extraction.
SLEW_RUN       = $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/slew_classes.tcl \
                 DENC_SLEW_REPORT=$(abspath $(SLEW_REPORT)) DENC_SLEW_SUMMARY=$(abspath $(SLEW_SUMMARY)) \
                 DENC_SLEW_ITEM=$(SLEW_ITEM) DENC_SLEW_OUT=$(CURDIR)/$(SLEW_CLASSES)

slew-classes:
	test -s "$(FINAL_ODB)"
	test -s "$(GRT_ODB)"
	test -s "$(GRT_SDC)"
	test -s "$(SLEW_SPEF)"
	test -s "$(SLEW_REPORT)"
	test -s "$(SLEW_SUMMARY)"
	@mkdir -p $(SLEW_CLASSES)
	rm -f $(SLEW_CLASSES)/masters.tsv $(SLEW_CLASSES)/grt.tsv $(SLEW_CLASSES)/slew_pins.csv $(SLEW_CLASSES)/summary.txt
	$(SLEW_RUN) RUN_LOG_NAME_STEM=slew_classes_masters DENC_SLEW_STEP=masters
	$(SLEW_RUN) RUN_LOG_NAME_STEM=slew_classes_grt DENC_SLEW_STEP=grt \
	  DENC_GRT_ODB=$(abspath $(GRT_ODB)) DENC_GRT_SDC=$(abspath $(GRT_SDC))
	$(SLEW_RUN) RUN_LOG_NAME_STEM=slew_classes DENC_SLEW_STEP=final \
	  DENC_GRT_ODB=$(abspath $(GRT_ODB)) DENC_SPEF=$(abspath $(SLEW_SPEF))
	cat $(SLEW_CLASSES)/summary.txt

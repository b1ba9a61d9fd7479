# =============================================================================
# bad_inputs.mk  Own checks seen to fail on bad inputs
# =============================================================================

BAD_INPUTS    = build/bad_inputs
BAD_BASE      = $(CI_PLACED)

.PHONY: bad-inputs bad-odb

# The placed database of ci-flow with one fault of kind BAD_KIND (slvt,
# outline, pin_layer, utilization, feed, scan_cut or scan_skip), written to
# $(BAD_INPUTS)/$(BAD_KIND).odb
bad-odb:
	test -s "$(BAD_BASE)"
	@mkdir -p $(BAD_INPUTS)/logs
	rm -f $(BAD_INPUTS)/$(BAD_KIND).odb
	$(ORFS) run NUM_CORES=1 LOG_DIR=$(CURDIR)/$(BAD_INPUTS)/logs \
	  RUN_SCRIPT=$(CURDIR)/tests/bad_inputs/bad_odb.tcl RUN_LOG_NAME_STEM=bad_odb_$(BAD_KIND) \
	  DENC_CHECK_ODB=$(abspath $(BAD_BASE)) DENC_BAD_KIND=$(BAD_KIND) \
	  DENC_BAD_ODB=$(CURDIR)/$(BAD_INPUTS)/$(BAD_KIND).odb
	test -s $(BAD_INPUTS)/$(BAD_KIND).odb

# The six checks on their good inputs, then on the bad ones.
# ci-flow's placed database must exist. The utilization baseline reads
# the tree stage's database where make cts has written it, the placed one
# otherwise.
bad-inputs:
	BAD_INPUTS=$(BAD_INPUTS) BAD_BASE=$(BAD_BASE) BAD_TREE=$(abspath $(TREE_ODB)) MAKE="$(MAKE)" bash tests/bad_inputs/run_bad_inputs.sh

# -----------------------------------------------------------------------------
# Record latency
# -----------------------------------------------------------------------------

# The bench run that the record latency kind builds on the RTL and on a copy
# with one more stage before the partition buffer
export BAD_BENCH_RUN = +test=workload +seed=1

# -----------------------------------------------------------------------------
# Shift constraints and view arcs
# -----------------------------------------------------------------------------

.PHONY: shift-sdc view-arcs

# One shift session of timing-report on FINAL_ODB, timed on placement
# estimates, with its report and logs in a folder of the database's name
SHIFT_SDC_CHECKS = $(BAD_INPUTS)/shift_sdc/$(basename $(notdir $(FINAL_ODB)))

shift-sdc:
	test -s "$(FINAL_ODB)"
	$(MAKE) --no-print-directory CHECKS=$(SHIFT_SDC_CHECKS) DENC_ESTIMATE=1 \
	  $(SHIFT_SDC_CHECKS)/timing/shift_slow.rpt

# The arc shift of the views on one model file, every port's offset zero.
# The model of make views serves as the good input.
VIEW_MODEL    ?= $(VIEWS)/denc_slow.lib
VIEW_SHIFTED  ?= $(BAD_INPUTS)/view_arcs/denc_check.lib
export VIEW_MODEL

view-arcs:
	test -s "$(VIEW_MODEL)"
	@mkdir -p $(dir $(VIEW_SHIFTED))
	DENC_MODEL=$(abspath $(VIEW_MODEL)) DENC_SHIFTED=$(abspath $(VIEW_SHIFTED)) \
	  openroad -no_init -no_splash -exit tests/bad_inputs/view_arcs.tcl

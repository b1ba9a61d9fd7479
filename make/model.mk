# =============================================================================
# model.mk  Timing models against the flat block
# =============================================================================

.PHONY: model-check

# -----------------------------------------------------------------------------
# Model check
# -----------------------------------------------------------------------------

# The views directory holds the models with the SPEF and abstract they were
# written from, so one directory names a whole hand-off.
MODEL_VIEWS     ?= $(VIEWS)
MODEL_TOLERANCE ?= 10
MODEL_CHECK      = $(CHECKS)/model_check
MODEL_RUN        = $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/model_check.tcl \
                   DENC_VIEWS=$(abspath $(MODEL_VIEWS)) DENC_MODEL_CHECK=$(CURDIR)/$(MODEL_CHECK)

# Each corner and side has a session of its own, and the last one compares.
model-check:
	test -s "$(FINAL_ODB)"
	for file in denc.spef denc.lef denc_slow.lib denc_slow_early.lib denc_fast.lib denc_fast_early.lib; do \
	  test -s "$(MODEL_VIEWS)/$$file" || { echo "model-check: no $(MODEL_VIEWS)/$$file"; exit 1; }; \
	done
	@mkdir -p $(MODEL_CHECK)
	rm -f $(MODEL_CHECK)/* $(CHECKS)/model_check.txt
	for corner in slow fast; do \
	  for step in flat model; do \
	    $(MODEL_RUN) RUN_LOG_NAME_STEM=model_check_$${corner}_$$step \
	      DENC_STEP=$$step DENC_CORNER=$$corner || exit 1; \
	  done; \
	done
	$(MODEL_RUN) RUN_LOG_NAME_STEM=model_check DENC_STEP=compare \
	  DENC_TOLERANCE=$(MODEL_TOLERANCE) DENC_REPORT=$(CURDIR)/$(CHECKS)/model_check.txt; \
	status=$$?; cat $(CHECKS)/model_check.txt; exit $$status

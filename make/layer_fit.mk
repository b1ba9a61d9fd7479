# =============================================================================
# layer_fit.mk  Layer model fitted to sign-off's extraction
# =============================================================================

PYTHON             ?= python3
OPENROAD           ?= openroad
STA                ?= sta

# A build folder laid out as build/ is: the base variant's databases and
# sign-off's extraction of its routed one (make flow, make eco-parasitics).
LAYER_FIT_BUILD    ?= build
LAYER_FIT_RESULTS   = $(LAYER_FIT_BUILD)/flow/results/asap7/denc/base
LAYER_FIT_SPEF      = $(LAYER_FIT_BUILD)/signoff/eco_source/parasitics/SS.spef
LAYER_FIT_DATA     ?= build/layer_fit
LAYER_FIT_SOURCE   ?= the base variant of build/, its global route and sign-off's SS extraction of its routed database
LAYER_FIT_THREADS  ?= 3
LAYER_FIT_MODEL     = flow/lib/layer_rc.tcl

# The base variant's flavours, its weakest repair buffer and the flow's slew
# margin. The longest wire is cut by a further margin (percent).
LAYER_FIT_VT        = LVT SLVT
LAYER_FIT_CELL      = BUFx2_ASAP7_75t_L
LAYER_FIT_SLEW      = $(shell sed -n 's/^export SLEW_MARGIN *= *//p' flow/config.mk)
LAYER_FIT_WIRE      = 10

FIT_RUN             = FLOW_HOME=$(FLOW_HOME) DENC_FIT_OUT=$(LAYER_FIT_DATA) DENC_FIT_VT='$(LAYER_FIT_VT)'
FIT_PYTHON          = $(PYTHON) scripts/fit_layer_rc.py --data $(LAYER_FIT_DATA) --signoff-spef $(LAYER_FIT_SPEF) \
                      --platform $(FLOW_HOME)/platforms/asap7/setRC.tcl --model $(LAYER_FIT_MODEL) \
                      --source "$(LAYER_FIT_SOURCE)" --jobs $(LAYER_FIT_THREADS)

.PHONY: layer-fit

# -----------------------------------------------------------------------------
# Fit, agreement and longest wire
# -----------------------------------------------------------------------------

# The check estimates with flow/lib/setup.tcl itself, so the table shows what
# every stage will use.
layer-fit: $(GRADE)
	test -s $(LAYER_FIT_RESULTS)/5_1_grt.odb
	test -s $(LAYER_FIT_RESULTS)/6_final.odb
	test -s $(LAYER_FIT_SPEF)
	test -n "$(LAYER_FIT_SLEW)"
	rm -rf $(LAYER_FIT_DATA)
	mkdir -p $(LAYER_FIT_DATA)
	$(FIT_RUN) DENC_FIT_MODE=pins DENC_FIT_TAG=final DENC_FIT_DB=$(LAYER_FIT_RESULTS)/6_final.odb \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/fit_layer_rc.tcl > $(LAYER_FIT_DATA)/pins.log
	$(FIT_RUN) DENC_FIT_MODE=data DENC_FIT_DB=$(LAYER_FIT_RESULTS)/5_1_grt.odb \
	  $(OPENROAD) -no_init -threads $(LAYER_FIT_THREADS) -exit scripts/fit_layer_rc.tcl > $(LAYER_FIT_DATA)/data.log
	$(FIT_RUN) DENC_FIT_MODE=signoff DENC_FIT_DB=$(LAYER_FIT_RESULTS)/5_1_grt.odb DENC_FIT_SPEF=$(LAYER_FIT_SPEF) \
	  $(OPENROAD) -no_init -threads $(LAYER_FIT_THREADS) -exit scripts/fit_layer_rc.tcl > $(LAYER_FIT_DATA)/signoff.log
	$(FIT_PYTHON) | tee $(LAYER_FIT_DATA)/fit.log
	$(FIT_RUN) DENC_FIT_MODE=check DENC_FIT_DB=$(LAYER_FIT_RESULTS)/5_1_grt.odb DENC_FIT_MODEL=flow/lib/setup.tcl \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DENC_FLOW_LIB=flow/lib \
	  $(OPENROAD) -no_init -threads $(LAYER_FIT_THREADS) -exit scripts/fit_layer_rc.tcl > $(LAYER_FIT_DATA)/check.log
	$(FIT_PYTHON) --table $(LAYER_FIT_DATA)/agreement.rst > $(LAYER_FIT_DATA)/table.log
	$(FIT_RUN) DENC_FIT_MODE=wire DENC_FIT_MODEL=$(LAYER_FIT_MODEL) DENC_FIT_VT=$(firstword $(LAYER_FIT_VT)) \
	  DENC_FIT_CELL=$(LAYER_FIT_CELL) SLEW_MARGIN=$(LAYER_FIT_SLEW) DENC_FIT_WIRE_MARGIN=$(LAYER_FIT_WIRE) \
	  $(STA) -no_init -exit scripts/fit_layer_rc.tcl > $(LAYER_FIT_DATA)/wire.log
	cat $(LAYER_FIT_DATA)/wire_length.txt

# =============================================================================
# Makefile  Build targets of the DENC block
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    := 4
FLOW_VARIANT ?= base
PYTHON       ?= python3

export FLOW_HOME

FLOW_WORK     = $(CURDIR)/build/flow
GRADE         = build/grade/grade.tcl
MACROS        = fakeram_256x128 fakeram7_256x256 fakeregfile_128x64

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the
# command line. DFFHQx4 has no scan twin, so flops map to DFFHQN instead.
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
                FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
                DONT_USE_CELLS='$(DONT_USE)'

.PHONY: grade synth floorplan place ci-flow check-floorplan clean

# -----------------------------------------------------------------------------
# Grade
# -----------------------------------------------------------------------------

GRADE_RUN     = $(PYTHON) scripts/grade.py --kit $(FLOW_HOME)/platforms/asap7 \
                --limits signoff/denc.limits.toml --macros $(MACROS) --out $(GRADE)

# The grade is read again from the installed kit on every call
grade:
	$(GRADE_RUN)

$(GRADE): scripts/grade.py signoff/denc.limits.toml
	$(GRADE_RUN)

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

synth: $(GRADE)
	$(ORFS) synth

floorplan: $(GRADE)
	$(ORFS) floorplan

place: $(GRADE)
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

# Synthesis through global placement, then the landing checks
ci-flow: $(GRADE)
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=3_check_flow

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan

clean:
	rm -rf build/flow build/grade

# =============================================================================
# Makefile  Build targets of the DENC block
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    := 4
ROUTE_CORES  := 8
FLOW_VARIANT ?= base
VARIANT       = $(FLOW_VARIANT)
PYTHON       ?= python3

export FLOW_HOME

FLOW_WORK     = $(CURDIR)/build/flow
GRADE         = build/grade/grade.tcl
MACROS        = fakeram_256x128 fakeram7_256x256 fakeregfile_128x64

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the
# command line. DFFHQx4 has no scan twin, so flops map to DFFHQN instead.
# The hold buffers HB1xp67 to HB4xp67 are barred with the other weak xp
# cells and freed only around each hold repair (flow/lib/hold_cells.tcl).
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_CALL     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
                FLOW_VARIANT=$(VARIANT) DONT_USE_CELLS='$(DONT_USE)'
ORFS          = $(ORFS_CALL) NUM_CORES=$(NUM_CORES)

# The clock-driver stage swaps some clock drivers of port registers to RVT
# (flow/lib/eco_clock_vt.tcl), so it and every step that reads its database
# name RVT beside the flow's LVT and SLVT; the flow's first Vt stays LVT.
LAYOUT_VT     = LVT SLVT RVT
ORFS_LAYOUT   = $(ORFS) ASAP7_USE_VT='$(LAYOUT_VT)'

# Detailed routing alone takes the wider thread count
ORFS_ROUTE    = $(ORFS_CALL) NUM_CORES=$(ROUTE_CORES)

REPORT        = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl

.PHONY: grade synth floorplan place cts route final flow eco-parasitics eco eco-vt ci-flow check-floorplan clean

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

cts: $(GRADE)
	$(ORFS) cts
	DENC_STAGE=4_cts $(REPORT) RUN_LOG_NAME_STEM=4_report

# Timing is judged at global route before the detailed router starts
route: $(GRADE)
	$(ORFS) grt
	DENC_STAGE=5_1_grt $(REPORT) RUN_LOG_NAME_STEM=5_1_report
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/lib/clock_trunks.tcl RUN_LOG_NAME_STEM=5_1_clock_trunks
	$(ORFS_ROUTE) route
	DENC_STAGE=5_route $(REPORT) RUN_LOG_NAME_STEM=5_report

final: $(GRADE)
	$(ORFS) finish
	DENC_STAGE=6_final $(REPORT) RUN_LOG_NAME_STEM=6_summary

# Repair on the routed database, written as its own variant. It reads
# sign-off's own extraction of that database, so the command's parasitics
# check runs first.
ECO_SOURCE     = $(FLOW_WORK)/results/asap7/denc/$(FLOW_VARIANT)/6_final.odb
ECO_PARASITICS = build/signoff/eco_source

eco-parasitics:
	signoff run signoff/denc.toml --only parasitics --out $(ECO_PARASITICS) \
	  -D flow=$(FLOW_VARIANT) -D layout=$(FLOW_VARIANT) -j $(SIGNOFF_JOBS)
	test -s $(ECO_PARASITICS)/parasitics/SS.spef
	test -s $(ECO_PARASITICS)/parasitics/FF.spef

eco: VARIANT := eco
eco: $(GRADE)
	DENC_ECO_SOURCE=$(ECO_SOURCE) DENC_ECO_SPEF_DIR=$(CURDIR)/$(ECO_PARASITICS)/parasitics \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(ORFS) do-6_report do-gds
	DENC_STAGE=6_final $(REPORT) RUN_LOG_NAME_STEM=6_summary

# Clock drivers swapped to SLVT on the ECO's routed database, in place: slow
# clock nets, then the capture side of hold misses and the launch side of
# setup misses
eco-vt: VARIANT := ecovt
eco-vt: $(GRADE)
	mkdir -p $(FLOW_WORK)/results/asap7/denc/ecovt
	DENC_ECO_SOURCE=$(FLOW_WORK)/results/asap7/denc/eco/6_final.odb $(ORFS_LAYOUT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/eco_clock_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt
	$(ORFS_LAYOUT) do-6_report do-gds
	DENC_STAGE=6_final $(REPORT) ASAP7_USE_VT='$(LAYOUT_VT)' RUN_LOG_NAME_STEM=6_summary

# Everything from a clean tree to the streamed layout
flow:
	$(MAKE) clean
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) final
	$(MAKE) eco-parasitics
	$(MAKE) eco
	$(MAKE) eco-vt

# Synthesis through detailed placement, then the landing checks
ci-flow: $(GRADE)
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=3_check_flow

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan

clean:
	rm -rf build/flow build/grade

include make/checks.mk
include make/model.mk
include make/power.mk
include make/bench.mk
include make/bad_inputs.mk
include make/slew_classes.mk
include make/layer_fit.mk

# =============================================================================
# checks.mk  Own checks, sign-off and continuous integration
# =============================================================================

CHECKS        = build/checks
CELL_MODELS   = $(CHECKS)/cells/asap7_cells.v
MACRO_MODELS  = $(sort $(wildcard sim/*.v))
FINAL_DIR     = $(FLOW_WORK)/results/asap7/denc/$(FLOW_VARIANT)

# The own checks judge the database that the sign-off configuration names:
# its odb entry with the layout variant of its [vars] filled in.
LAYOUT_VARIANT = $(shell sed -n 's/^layout *= *"\(.*\)"/\1/p' signoff/denc.toml)
FINAL_ODB    ?= $(subst $$layout,$(LAYOUT_VARIANT),$(shell sed -n 's/^odb *= *"\(.*\)"/\1/p' signoff/denc.toml))
SIGNOFF_JOBS ?= 8

.PHONY: lint xcheck scan-sim check-slvt check-outline check-utilization \
        check-clock-slew timing-report clock-layers clock-trunk-wires checks signoff feed-points feed-points-update views \
        spef signoff-run ci ci-signoff ci-layout FORCE

FORCE:

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

$(CELL_MODELS): scripts/cell_models.sh
	bash scripts/cell_models.sh $@

# The two kit cells that the RTL instantiates, with their primitives
KIT_CELLS     = ICGx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L

$(CHECKS)/lint/kit_cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	awk '$$1 == "module" { keep = index(" $(KIT_CELLS) ", " " $$2 " ") > 0 } keep { print } $$1 == "endmodule" { keep = 0 }' $< > $@.tmp
	awk '$$1 == "primitive" { split($$2, name, "("); keep = !(name[1] in seen); seen[name[1]] = 1 } keep { print } $$1 == "endprimitive" { keep = 0 }' $< >> $@.tmp
	test "$$(grep -c '^module' $@.tmp)" -eq 2
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# RTL checks
# -----------------------------------------------------------------------------

LINT_RTL     ?= rtl
XCHECK_RTL   ?= rtl

lint: $(CHECKS)/lint/kit_cells.v
	verilator --lint-only -Wall --top-module denc tests/lint/denc_lint.vlt \
	  $(sort $(wildcard $(LINT_RTL)/*.v)) $(MACRO_MODELS) $<
	@echo "LINT PASS"

xcheck: $(CELL_MODELS)
	scripts/run_sim.sh XCHECK denc_xcheck_tb $(CHECKS)/xcheck 120 -- \
	  tests/xcheck/denc_xcheck_tb.v $(sort $(wildcard $(XCHECK_RTL)/*.v)) $(MACRO_MODELS) $(CELL_MODELS)

# -----------------------------------------------------------------------------
# Netlist checks
# -----------------------------------------------------------------------------

SCAN_NETLIST ?= $(dir $(FINAL_ODB))6_final.v

# Every SDFH instance of the netlist must sit in a chain
scan-sim: $(CELL_MODELS)
	test -s "$(SCAN_NETLIST)"
	scripts/run_sim.sh SCAN denc_scan_tb $(CHECKS)/scan 3600 \
	  +flops=$$(grep -c -E '^ *SDFH' $(SCAN_NETLIST)) -- \
	  tests/scan/denc_scan_tb.v $(SCAN_NETLIST) $(MACRO_MODELS) $(CELL_MODELS)

# -----------------------------------------------------------------------------
# Layout checks
# -----------------------------------------------------------------------------

SESSIONS      = func_slow func_fast shift_slow shift_fast
CHECK_RUN     = $(ORFS_LAYOUT) run NUM_CORES=1 LOG_DIR=$(CURDIR)/$(CHECKS)/logs \
                DENC_CHECK_ODB=$(abspath $(FINAL_ODB))

check-slvt:
	test -s "$(FINAL_ODB)"
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_slvt.tcl RUN_LOG_NAME_STEM=check_slvt

# The floorplan script judges the final layout with every section that CI
# runs on the placed database, utilization aside
check-outline:
	test -s "$(FINAL_ODB)"
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_outline \
	  DENC_CHECK_SECTIONS="$(CI_SECTIONS)"

# The outline's utilization is judged at the end of the clock tree stage,
# without hold buffers, and the final layout's figure is reported beside it.
TREE_ODB      = $(FLOW_WORK)/results/asap7/denc/$(FLOW_VARIANT)/4_cts.odb

check-utilization:
	test -s "$(TREE_ODB)"
	test -s "$(FINAL_ODB)"
	$(ORFS) run NUM_CORES=1 LOG_DIR=$(CURDIR)/$(CHECKS)/logs DENC_CHECK_ODB=$(abspath $(TREE_ODB)) \
	  RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_utilization \
	  DENC_CHECK_SECTIONS="utilization"
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_utilization_final \
	  DENC_CHECK_SECTIONS="utilization" DENC_UTILIZATION_REPORT_ONLY=1

clock-layers:
	test -s "$(FINAL_ODB)"
	@mkdir -p $(CHECKS)/clock_layers
	rm -f $(CHECKS)/clock_layers/clock_layers.rpt
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_layers.tcl RUN_LOG_NAME_STEM=clock_layers \
	  DENC_REPORT=$(CURDIR)/$(CHECKS)/clock_layers/clock_layers.rpt

# The detailed router must leave the trunk step's clock trunks as they were
# (flow/lib/clock_trunks.tcl)
TRUNK_ROUTED  ?= $(FINAL_DIR)/5_2_route.odb

clock-trunk-wires:
	test -s "$(TRUNK_ROUTED)"
	test -s "$(FINAL_DIR)/5_1_trunk_wires.txt"
	@mkdir -p $(CHECKS)/clock_layers
	$(ORFS) run NUM_CORES=1 LOG_DIR=$(CURDIR)/$(CHECKS)/logs DENC_CHECK_ODB=$(abspath $(TRUNK_ROUTED)) \
	  RUN_SCRIPT=$(CURDIR)/scripts/clock_trunk_wires.tcl RUN_LOG_NAME_STEM=clock_trunk_wires \
	  DENC_TRUNK_WIRES=$(abspath $(FINAL_DIR))/5_1_trunk_wires.txt \
	  DENC_REPORT=$(CURDIR)/$(CHECKS)/clock_layers/clock_trunk_wires.rpt

# Parasitics
# One extraction serves every mode and corner, since the kit has one set of
# rules. It is redone when the database is newer or another one.
SPEF          = $(CHECKS)/parasitics/denc.spef
SPEF_SOURCE   = $(shell cat $(SPEF).source 2>/dev/null)

$(SPEF): $(FINAL_ODB) $(if $(filter-out $(abspath $(FINAL_ODB)),$(SPEF_SOURCE)),FORCE)
	@mkdir -p $(@D)
	rm -f $@ $@.source
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/extract_parasitics.tcl RUN_LOG_NAME_STEM=extract \
	  DENC_SPEF=$(CURDIR)/$@
	echo $(abspath $(FINAL_ODB)) > $@.source

# DENC_ESTIMATE=1 times an unrouted database on placement estimates, which
# the verdicts never pass.
ifeq ($(DENC_ESTIMATE),1)
SESSION_RC    = DENC_ESTIMATE=1
SESSION_SPEF  =
else
SESSION_RC    = DENC_SPEF=$(CURDIR)/$(SPEF)
SESSION_SPEF  = $(SPEF)
endif
SESSION_ARGS  = DENC_MODE=$(word 1,$(subst _, ,$*)) DENC_CORNER=$(word 2,$(subst _, ,$*)) \
                DENC_REPORT=$(CURDIR)/$@ $(SESSION_RC)

$(CHECKS)/clock_slew/%.rpt: $(SESSION_SPEF) FORCE
	@mkdir -p $(@D)
	rm -f $@
	test -s "$(FINAL_ODB)"
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew_$* $(SESSION_ARGS)

$(CHECKS)/timing/%.rpt: $(SESSION_SPEF) FORCE
	@mkdir -p $(@D)
	rm -f $@
	test -s "$(FINAL_ODB)"
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=timing_$* $(SESSION_ARGS)

check-clock-slew: $(foreach session,$(SESSIONS),$(CHECKS)/clock_slew/$(session).rpt)
	scripts/clock_slew_verdict.sh $^

timing-report: $(foreach session,$(SESSIONS),$(CHECKS)/timing/$(session).rpt)
	scripts/timing_verdict.sh $(CHECKS)/timing/summary.rpt $^

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

OWN_CHECKS    = lint xcheck scan-sim check-slvt check-outline check-utilization \
                check-clock-slew timing-report clock-layers

# -----------------------------------------------------------------------------
# Feed points and hand-off views
# -----------------------------------------------------------------------------

# The feed points follow the M9 straps of the final layout. The committed
# file, which sign-off reads, must equal the one written from the layout;
# feed-points-update copies the written file over it after the straps move.
FEED_POINTS   = signoff/denc.feed.toml
FEED_BUILT    = $(CHECKS)/feed_points/denc.feed.toml

$(FEED_BUILT): FORCE
	test -s "$(FINAL_ODB)"
	@mkdir -p $(@D)
	rm -f $@
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/feed_points.tcl RUN_LOG_NAME_STEM=feed_points \
	  DENC_FEED_POINTS=$(CURDIR)/$@

feed-points: $(FEED_BUILT)
	diff $(FEED_POINTS) $(FEED_BUILT) || \
	  { echo "feed-points: FAIL, $(FEED_POINTS) differs from the layout's straps ($(FEED_BUILT))"; exit 1; }
	@echo "feed-points: PASS, $(FEED_POINTS) equals the layout's straps"

feed-points-update: $(FEED_BUILT)
	cp $(FEED_BUILT) $(FEED_POINTS)

VIEWS         = build/views
VIEW_KINDS    = model_slow model_fast lef sdc_func sdc_shift

# Each view has a session of its own, and the sessions run side by side: they
# read the same database and SPEF and write files of their own names. Run 029
# spent 30 minutes on each timing model one after the other.
views: $(SPEF)
	@mkdir -p $(VIEWS)
	jobs=""; for view in $(VIEW_KINDS); do \
	  $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$view \
	    DENC_VIEW=$$view DENC_VIEWS=$(CURDIR)/$(VIEWS) DENC_SPEF=$(CURDIR)/$(SPEF) & jobs="$$jobs $$!"; \
	done; \
	failed=0; for job in $$jobs; do wait $$job || failed=$$((failed + 1)); done; \
	[ $$failed -eq 0 ] || { echo "views: $$failed of $(words $(VIEW_KINDS)) view sessions failed"; exit 1; }
	cp $(FINAL_ODB:.odb=.gds) $(VIEWS)/denc.gds
	cp $(SPEF) $(VIEWS)/denc.spef
	ls -l $(VIEWS)

# Own checks on the build as it stands, each run even when another fails
checks:
	scripts/run_checks.sh $(CHECKS)/summary.txt $(OWN_CHECKS)

# The whole block from a clean tree to GDS, then the command, the views and
# the checks. The flow runs without -j, which the ORFS sub-make does not take.
# Once the own extraction is made, the command, the views with their model
# check, and the own checks run side by side, since none reads what another
# writes; power by unit reads both the command's instance table and the
# views' netlist, so it comes last. Each group has a summary of its own.
signoff:
	$(MAKE) clean
	rm -rf $(CHECKS) build/signoff/denc
	CHECK_JOBS=1 scripts/run_checks.sh $(CHECKS)/flow_summary.txt flow feed-points spef; flow=$$?; \
	scripts/run_checks.sh $(CHECKS)/signoff_summary.txt signoff-run & run=$$!; \
	scripts/run_checks.sh $(CHECKS)/views_summary.txt views model-check & views=$$!; \
	scripts/run_checks.sh $(CHECKS)/checks_summary.txt $(OWN_CHECKS); checks=$$?; \
	wait $$run; run=$$?; wait $$views; views=$$?; \
	scripts/run_checks.sh $(CHECKS)/power_summary.txt power-units; power=$$?; \
	cat $(foreach group,flow signoff views checks power,$(CHECKS)/$(group)_summary.txt) > $(CHECKS)/summary.txt; \
	echo "signoff: flow $$flow, command $$run, views $$views, own checks $$checks, power by unit $$power"; \
	[ $$flow -eq 0 ] && [ $$run -eq 0 ] && [ $$views -eq 0 ] && [ $$checks -eq 0 ] && [ $$power -eq 0 ]

# The own extraction that the views and the own timing checks read
spef: $(SPEF)

# The command exits 0 on SIGNOFF OPEN too, so the target reads the verdict.
signoff-run:
	@mkdir -p $(CHECKS)
	signoff run signoff/denc.toml -j $(SIGNOFF_JOBS) | tee $(CHECKS)/signoff_run.log
	grep -q '^SIGNOFF PASS' $(CHECKS)/signoff_run.log || \
	  { echo "signoff-run: FAIL, the verdict is not SIGNOFF PASS"; exit 1; }

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_PLACED     = $(FINAL_DIR)/3_place.odb
CI_JOBS      ?= 2

# Before the tree and repair the measured utilization is not yet the final
# one, so CI holds the outline to its derivation and leaves the band to
# check-utilization on the final layout.
CI_SECTIONS   = outline keep-out taps pins macros layers scan

# The model and the RTL runs go beside the flow, which takes longest.
ci:
	@mkdir -p build
	$(MAKE) --no-print-directory ci-signoff > build/ci_signoff.log 2>&1 & signoff_job=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$signoff_job; signoff=$$?; \
	cat build/ci_signoff.log; \
	echo "ci: layout exit $$layout, sign-off exit $$signoff"; \
	[ $$layout -eq 0 ] && [ $$signoff -eq 0 ]

ci-signoff:
	$(PYTHON) model/test_denc_model.py
	$(MAKE) --no-print-directory bench
	signoff run signoff/denc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(CI_JOBS)

ci-layout: ci-flow
	signoff run signoff/denc.toml --early $(CI_PLACED) --out build/signoff/early -j $(CI_JOBS)
	$(MAKE) --no-print-directory check-floorplan DENC_CHECK_ODB=$(abspath $(CI_PLACED)) \
	  DENC_CHECK_SECTIONS='$(CI_SECTIONS)'

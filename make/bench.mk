# =============================================================================
# bench.mk  Testbench builds and runs outside sign-off
# =============================================================================

# The kit's cell models are user-defined primitives, which Verilator does not
# simulate in order (the reset synchronizer releases one edge early), so the
# two kit cells of the RTL come from behavioural models in tb/.
BENCH_RTL     = rtl
BENCH_SOURCES = $(sort $(wildcard $(BENCH_RTL)/*.v)) $(sort $(wildcard sim/*.v)) tb/denc_tb_cells.v
BENCH_BUILD   = verilator --binary --timing --quiet-build --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Itb -j $(NUM_CORES)
BENCH_PERIOD  = +period_ns=1.0
BENCH_TIMEOUT = 120

# A run passes when it exits cleanly and its last line, Verilator's own
# report aside, is BENCH PASS. Arguments: binary, log, plusargs.
BENCH_RUN     = status=0; \
                timeout $(BENCH_TIMEOUT) $(1) $(3) $(BENCH_PERIOD) > $(2) 2>&1 || status=$$?; \
                verdict=$$(grep -v '^- ' $(2) | tail -1); \
                [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]

.PHONY: bench bench-depth4

# -----------------------------------------------------------------------------
# Sign-off bench, every run of design.json
# -----------------------------------------------------------------------------

# The top is a wrapper around denc_tb that hands it the partition buffer
# write port and the sweep flags, so that every run also measures the record
# latency. Sign-off builds denc_tb alone. A run passes only with its latency
# lines in the log. BENCH_ONLY picks one plusargs entry of design.json, and
# a failed run shows its first error.
BENCH_MAIN    = build/tb/denc
BENCH_ONLY    =

bench:
	mkdir -p $(BENCH_MAIN)
	$(BENCH_BUILD) --Mdir $(BENCH_MAIN) --top-module denc_probe_tb -o bench \
	  tb/denc_probe_tb.sv tb/denc_tb.sv $(BENCH_SOURCES)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_MAIN)/runs.txt
	if [ -n "$(BENCH_ONLY)" ]; then \
	  grep -x -F -e "$(BENCH_ONLY)" $(BENCH_MAIN)/runs.txt > $(BENCH_MAIN)/runs_only.txt \
	    || { echo "bench: FAIL, no run '$(BENCH_ONLY)' in design.json"; exit 1; }; \
	  mv $(BENCH_MAIN)/runs_only.txt $(BENCH_MAIN)/runs.txt; \
	fi
	runs=0; failed=0; \
	while read -r plusargs; do \
	  runs=$$((runs + 1)); \
	  name=$$(echo $$plusargs | tr -d + | tr ' ' ,); \
	  log=$(BENCH_MAIN)/$$name.log; \
	  if $(call BENCH_RUN,$(BENCH_MAIN)/bench,$$log,$$plusargs); then \
	    if grep -q ' record latency without a hold: ' $$log; then \
	      echo "$$name: pass"; \
	      grep ' record latency' $$log | sed 's/^[a-z_]* cycle [0-9]*: /  /'; \
	    else \
	      echo "$$name: FAIL, no record latency lines, see $$log"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  else \
	    echo "$$name: FAIL at $$(grep -m1 '^ERROR' $$log || grep -v '^- ' $$log | tail -1), see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_MAIN)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "bench: FAIL, $$failed of $$runs runs"; exit 1; fi; \
	echo "bench: PASS, $$runs runs"

# -----------------------------------------------------------------------------
# Throughput at WINDOW_DEPTH 4
# -----------------------------------------------------------------------------

BENCH_DEPTH4  = build/tb/depth4

bench-depth4:
	mkdir -p $(BENCH_DEPTH4)
	$(BENCH_BUILD) --Mdir $(BENCH_DEPTH4) --top-module denc_depth4_tb -o bench tb/denc_depth4_tb.sv $(BENCH_SOURCES)
	if $(call BENCH_RUN,$(BENCH_DEPTH4)/bench,$(BENCH_DEPTH4)/workload.log,+test=workload +seed=1); then \
	  grep '^FIGURE' $(BENCH_DEPTH4)/workload.log; \
	else \
	  tail -20 $(BENCH_DEPTH4)/workload.log; \
	  echo "bench-depth4: FAIL, see $(BENCH_DEPTH4)/workload.log"; \
	  exit 1; \
	fi

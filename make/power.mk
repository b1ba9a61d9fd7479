# =============================================================================
# power.mk  Block power by unit from the sign-off run
# =============================================================================

PYTHON       ?= python3
CHECKS       ?= build/checks
VIEWS        ?= build/views
SIGNOFF_OUT  ?= build/signoff/denc
POWER_RUN    ?=

.PHONY: power-units

# -----------------------------------------------------------------------------
# Power by unit
# -----------------------------------------------------------------------------

# The table and the netlist must come from the same layout, since every
# instance of one is looked up in the other.
power-units:
	test -s "$(SIGNOFF_OUT)/power/instances.tsv"
	test -s "$(VIEWS)/denc.v"
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/power_units.csv $(CHECKS)/power_units.rst
	$(PYTHON) scripts/power_units.py --table $(SIGNOFF_OUT)/power/instances.tsv \
	  --netlist $(VIEWS)/denc.v --out $(CHECKS)/power_units $(if $(POWER_RUN),--run $(POWER_RUN))

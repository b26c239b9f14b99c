# Power by class, unit and macro group

POWER := $(BUILD)/power
POWER_UNITS := $(PYTHON) scripts/power_units.py

.PHONY: power-units power-units-bad

# By class, unit and macro group
# The sign-off's power runs of both revisions, each with its instance table,
# its report and the netlist that it read.
POWER_RUN_BASE ?= $(SIGNOFF_OUT)/$(DESIGN)
POWER_RUN_ECO ?= $(ECO_SIGNOFF_OUT)/run

power-units:
	@mkdir -p $(POWER)/units
	$(POWER_UNITS) --run $(POWER_RUN_BASE) --title "base revision, sign-off workload" \
	    --out $(POWER)/units/base.rst --tsv $(POWER)/units/base.tsv
	$(POWER_UNITS) --run $(POWER_RUN_ECO) --title "ECO revision, sign-off workload" \
	    --out $(POWER)/units/eco.rst --tsv $(POWER)/units/eco.tsv
	@cat $(POWER)/units/base.rst $(POWER)/units/eco.rst

# The instance table of the bad case has one line cut short, which the script
# must reject by its number. The same case without that line must pass.
POWER_BAD_CASE := tests/cases/power_units_bad
POWER_BAD_LINE := 8

power-units-bad:
	@mkdir -p $(POWER)/units_bad
	@$(POWER_UNITS) --instances $(POWER_BAD_CASE)/instances.tsv --report $(POWER_BAD_CASE)/report.json \
	    --netlist $(POWER_BAD_CASE)/netlist.v --out $(POWER)/units_bad/bad.rst > $(POWER)/units_bad/bad.txt 2>&1 \
	    && { cat $(POWER)/units_bad/bad.txt; echo "power_units passed the bad case"; exit 1; } || true
	@cat $(POWER)/units_bad/bad.txt
	@grep -qF "$$(cat $(POWER_BAD_CASE)/expected.txt)" $(POWER)/units_bad/bad.txt \
	    || { echo "missing finding: $$(cat $(POWER_BAD_CASE)/expected.txt)"; exit 1; }
	@sed '$(POWER_BAD_LINE)d' $(POWER_BAD_CASE)/instances.tsv > $(POWER)/units_bad/instances.tsv
	@$(POWER_UNITS) --instances $(POWER)/units_bad/instances.tsv --report $(POWER_BAD_CASE)/report.json \
	    --netlist $(POWER_BAD_CASE)/netlist.v --out $(POWER)/units_bad/good.rst \
	    || { echo "power_units failed the bad case without its bad line"; exit 1; }
	@echo "power_units failed on the bad line, and passed without it"

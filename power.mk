# Power by unit, and power in the idle, pass-through and scan shift modes

POWER := $(BUILD)/power
POWER_UNITS := $(PYTHON) scripts/power_units.py
POWER_THREADS ?= 4

.PHONY: power-units power-units-bad power-modes power-modes-eco

# By class, unit and macro group
# The sign-off's power runs of both revisions, each with its instance table,
# its report and the netlist that it read.
POWER_RUN_BASE ?= $(SIGNOFF_OUT)/$(DESIGN)
POWER_RUN_ECO ?= $(BUILD)/signoff/$(DESIGN)_eco/run
POWER_RUN_ECO150 ?= $(BUILD)/signoff/$(DESIGN)_eco150/run

# POWER_UNITS_REVISIONS picks the runs, as a part of make signoff has only
# its own.
POWER_UNITS_REVISIONS ?= base eco eco150
POWER_UNITS_RUN.base = $(POWER_RUN_BASE)
POWER_UNITS_RUN.eco = $(POWER_RUN_ECO)
POWER_UNITS_RUN.eco150 = $(POWER_RUN_ECO150)
POWER_UNITS_TITLE.base := base revision, sign-off workload
POWER_UNITS_TITLE.eco := 145 MHz ECO revision, sign-off workload
POWER_UNITS_TITLE.eco150 := 150 MHz ECO revision, sign-off workload

power-units:
	@mkdir -p $(POWER)/units
	$(foreach revision,$(POWER_UNITS_REVISIONS),$(POWER_UNITS) --run $(POWER_UNITS_RUN.$(revision)) \
	    --title "$(POWER_UNITS_TITLE.$(revision))" --out $(POWER)/units/$(revision).rst \
	    --tsv $(POWER)/units/$(revision).tsv &&) true
	@cat $(foreach revision,$(POWER_UNITS_REVISIONS),$(POWER)/units/$(revision).rst)

.PHONY: power-units-base power-units-eco power-units-eco150
power-units-base power-units-eco power-units-eco150:
	$(MAKE) --no-print-directory power-units POWER_UNITS_REVISIONS=$(patsubst power-units-%,%,$@)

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

# Operating modes
# Each mode is simulated on the routed netlist, and the VCD of its window is
# read into OpenSTA with the typical Liberty and parasitics. REVISION picks
# the base revision (at 140 MHz) or the ECO revision of ECO_NAME (eco at
# 145 MHz, eco150 at 150 MHz); each variable can be given on its own.
REVISION ?= base
POWER_NETLIST.base := $(FINAL_NETLIST)
POWER_SPEF.base := $(FINAL)/nominal.spef
POWER_CORE_PERIOD.base := $(BASE_PERIOD)
POWER_NETLIST.$(ECO_NAME) := $(ECO_NETLIST)
POWER_SPEF.$(ECO_NAME) := $(ECO_LAST)/nominal.spef
POWER_CORE_PERIOD.$(ECO_NAME) := $(ECO_PERIOD)
CLOCK_DB.base := $(ECO_BASE).odb
CLOCK_SPEF_DIR.base := $(FINAL)
CLOCK_DB.$(ECO_NAME) := $(ECO_LAST)/eco.odb
CLOCK_SPEF_DIR.$(ECO_NAME) := $(ECO_LAST)

POWER_NETLIST ?= $(POWER_NETLIST.$(REVISION))
POWER_SPEF ?= $(POWER_SPEF.$(REVISION))
POWER_CORE_PERIOD ?= $(POWER_CORE_PERIOD.$(REVISION))
POWER_BUF_PERIOD ?= 6.024
POWER_SHIFT_PERIOD ?= 40.0
POWER_OUT ?= $(POWER)/$(REVISION)
POWER_MODES := idle passthrough shift
POWER_CASE ?= tests/cases/workload.in.hex
POWER_BENCH := power/mode_power_tb.sv
POWER_STA := sta -no_init -no_splash -threads $(POWER_THREADS) -exit

mode_core_period = $(if $(filter shift,$(1)),$(POWER_SHIFT_PERIOD),$(POWER_CORE_PERIOD))
mode_buf_period = $(if $(filter shift,$(1)),$(POWER_SHIFT_PERIOD),$(POWER_BUF_PERIOD))

# The VCD and the report of each mode are named here, so that make keeps them.
POWER_MODE_FILES = $(foreach mode,$(POWER_MODES),$(addprefix $(POWER_OUT)/$(mode)/,window.vcd report.json units.rst))

power-modes: $(POWER_MODE_FILES) $(POWER_OUT)/idle/clock_edges.rst
	@for mode in $(POWER_MODES); do grep -h "^POWER WINDOW [a-z]" $(POWER_OUT)/$$mode/sim/sim.log; \
	    grep -h "^mode_power: " $(POWER_OUT)/$$mode/power.log; done | tee $(POWER_OUT)/summary.txt

power-modes-eco:
	$(MAKE) --no-print-directory power-modes REVISION=eco

# The VCD holds the window alone, so it is written only by a passing run.
# Shift mode first fills the longest scan chain, as the placed layout's
# chain report gives it, before the window opens.
POWER_FILL = $$(awk '$$1 == "chain" && $$6 > longest { longest = $$6 } END { print longest + 16 }' $(CHAIN_REPORT))

$(POWER_OUT)/%/window.vcd: $(POWER_BENCH) $(POWER_NETLIST) $(POWER_CASE) $(CHAIN_REPORT)
	@mkdir -p $(@D)
	$(RUN_BENCH) --top mode_power_tb --out $(@D)/sim --pass 'POWER PASS' --plusarg +mode=$* \
	    --plusarg +fill_cycles=$(POWER_FILL) \
	    --plusarg +core_period_ns=$(call mode_core_period,$*) --plusarg +buf_period_ns=$(call mode_buf_period,$*) \
	    --plusarg +case=$(abspath $(POWER_CASE)) --plusarg +vcd=$(abspath $@) \
	    $(MODEL_FILES) $(POWER_NETLIST) $(POWER_BENCH)
	@grep -h "^POWER WINDOW" $(@D)/sim/sim.log

$(POWER_OUT)/%/report.json: $(POWER_OUT)/%/window.vcd $(POWER_SPEF) power/mode_power.tcl
	POWER_MODE=$* POWER_CORE_PERIOD=$(call mode_core_period,$*) POWER_BUF_PERIOD=$(call mode_buf_period,$*) \
	    POWER_SCOPE=$(if $(filter workload,$*),sldc_enc_tb/dut,mode_power_tb/dut) \
	    POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_VCD=$< POWER_OUT=$(@D) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(POWER_STA) power/mode_power.tcl > $(@D)/power.log 2>&1 || { tail -20 $(@D)/power.log; rm -f $@; exit 1; }
	@grep -h "^mode_power: " $(@D)/power.log

$(POWER_OUT)/%/units.rst: $(POWER_OUT)/%/report.json scripts/power_units.py
	$(POWER_UNITS) --instances $(@D)/instances.tsv --report $< --netlist $(POWER_NETLIST) \
	    --title "$(REVISION) revision, $*" --out $@ --tsv $(@D)/units.tsv

$(POWER_OUT)/idle/clock_edges.rst: $(POWER_OUT)/idle/window.vcd scripts/clock_edges.py
	$(PYTHON) scripts/clock_edges.py --vcd $< --netlist $(POWER_NETLIST) --title "$(REVISION) revision, idle" \
	    --tsv $(@D)/clock_edges.tsv --out $@

# Clock trees
# Tree cells by level, gate depth and unit, clock wire, the arrivals at the
# register clock pins at the slow and the fast corner, and the setup slack of
# each unit gate's enable at CLOCK_REPORT_PERIOD; then the power of each tree
# level in each mode, from the instance tables of the mode runs.
CLOCK_DB ?= $(CLOCK_DB.$(REVISION))
CLOCK_SPEF_DIR ?= $(CLOCK_SPEF_DIR.$(REVISION))
CLOCK_REPORT_PERIOD ?= 6.666
CLOCK_OUT := $(POWER_OUT)/clock
CLOCK_MODES := idle passthrough shift workload

.PHONY: clock-report clock-power
clock-report: $(CLOCK_OUT)/clock_summary_slow.txt $(CLOCK_OUT)/clock_summary_fast.txt
	@cat $^

$(CLOCK_OUT)/clock_summary_%.txt: $(CLOCK_DB) $(CLOCK_SPEF_DIR)/slow.spef flow/clock_report.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(PNR_ENV) CORNER=$* CLOCK_REPORT_OUT=$(@D) CLOCK_REPORT_DB=$(CLOCK_DB) CLOCK_REPORT_SPEF=$(CLOCK_SPEF_DIR)/$*.spef \
	    CLOCK_REPORT_PERIOD=$(CLOCK_REPORT_PERIOD) $(PNR_RUN) flow/clock_report.tcl > $(@D)/clock_$*.log 2>&1 \
	    || { tail -20 $(@D)/clock_$*.log; rm -f $@; exit 1; }
	@grep -q "^end clock_report" $@ || { echo "clock report $@ is cut short"; rm -f $@; exit 1; }

clock-power: $(CLOCK_OUT)/clock_summary_slow.txt $(foreach mode,$(CLOCK_MODES),$(POWER_OUT)/$(mode)/report.json)
	@for mode in $(CLOCK_MODES); do \
	    $(PYTHON) scripts/clock_power.py --cells $(CLOCK_OUT)/clock_cells_slow.tsv --sinks $(CLOCK_OUT)/clock_sinks_slow.tsv \
	        --instances $(POWER_OUT)/$$mode/instances.tsv --title "$(REVISION) revision, $$mode" \
	        --out $(CLOCK_OUT)/power_$$mode.rst || exit 1; done

# Check of the flow
# The functional testbench's workload run, dumped by a module bound into it,
# goes through the same power script, so that its total can be set against the
# sign-off's figure for that run.
POWER_WORKLOAD_FILES = $(addprefix $(POWER_OUT)/workload/,window.vcd report.json units.rst)

.PHONY: power-workload
power-workload: $(POWER_WORKLOAD_FILES)
	@grep -h "^mode_power: " $(POWER_OUT)/workload/power.log

$(POWER_OUT)/workload/window.vcd: power/workload_dump.sv $(BENCH_FILES) $(POWER_NETLIST)
	@mkdir -p $(@D)
	$(RUN_BENCH) --top sldc_enc_tb --out $(@D)/sim --pass 'BENCH PASS' --plusarg +test=workload \
	    --plusarg +period_ns=$(POWER_CORE_PERIOD) --plusarg +buf_period_ns=$(POWER_BUF_PERIOD) \
	    --plusarg +cases=$(abspath tests/cases) --plusarg +vcd=$(abspath $@) \
	    $(MODEL_FILES) $(POWER_NETLIST) $(BENCH_FILES) power/workload_dump.sv

# Macro accesses per input byte
# The access counter runs the testbench unchanged around the RTL and counts
# the reads and writes of every macro port on the workload.
.PHONY: macro-access macro-access-bad
macro-access:
	@mkdir -p $(POWER)/access
	$(RUN_BENCH) --top access_count_tb --out $(POWER)/access/sim --pass 'BENCH PASS' --plusarg +test=workload \
	    $(MODEL_FILES) $(RTL_SOURCES) $(BENCH_FILES) power/access_count_tb.sv
	$(PYTHON) scripts/macro_access.py --log $(POWER)/access/sim/sim.log --out $(POWER)/access/table.rst

# A log with a count that is not a number must be refused by its line.
ACCESS_BAD_CASE := tests/cases/macro_access_bad

macro-access-bad:
	@mkdir -p $(POWER)/access_bad
	@$(PYTHON) scripts/macro_access.py --log $(ACCESS_BAD_CASE)/sim.log > $(POWER)/access_bad/out.txt 2>&1 \
	    && { cat $(POWER)/access_bad/out.txt; echo "macro_access passed the bad case"; exit 1; } || true
	@cat $(POWER)/access_bad/out.txt
	@grep -qF "$$(cat $(ACCESS_BAD_CASE)/expected.txt)" $(POWER)/access_bad/out.txt \
	    || { echo "missing finding: $$(cat $(ACCESS_BAD_CASE)/expected.txt)"; exit 1; }
	@echo "macro_access failed on the bad line, as it must"

# Worst setup and hold path of each path group in the sign-off timing reports

PATHS := $(BUILD)/paths
WORST_PATHS := $(PYTHON) scripts/worst_paths.py
PATHS_RUN_BASE ?= $(SIGNOFF_OUT)/$(DESIGN)
PATHS_RUN_ECO ?= $(BUILD)/signoff/$(DESIGN)_eco/run
PATHS_RUN_ECO150 ?= $(BUILD)/signoff/$(DESIGN)_eco150/run

# A table names its run by the folder under the build folder, or by the
# folder's own name for a run elsewhere, so that it holds no absolute path.
paths_name = $(if $(filter $(BUILD)/%,$(1)),--name $(patsubst $(BUILD)/%,%,$(1)))

.PHONY: worst-paths worst-paths-bad

PATHS_TITLE ?= base revision
PATHS_REVISIONS ?= eco eco150
PATHS_TITLE.eco := 145 MHz ECO revision
PATHS_TITLE.eco150 := 150 MHz ECO revision
PATHS_RUN.eco = $(PATHS_RUN_ECO)
PATHS_RUN.eco150 = $(PATHS_RUN_ECO150)

worst-paths:
	@mkdir -p $(PATHS)
	@$(WORST_PATHS) --run $(PATHS_RUN_BASE) $(call paths_name,$(PATHS_RUN_BASE)) \
	    --title "Worst timing paths of the $(PATHS_TITLE)" --out $(PATHS)/base.rst
	@$(foreach revision,$(PATHS_REVISIONS),$(WORST_PATHS) --run $(PATHS_RUN.$(revision)) \
	    $(call paths_name,$(PATHS_RUN.$(revision))) --title "Worst timing paths of the $(PATHS_TITLE.$(revision))" \
	    --out $(PATHS)/$(revision).rst &&) true

# Bad case
# A copy of one run's setup and hold reports is read once as it is, and must
# pass, and once with the slack line of the first path in one report cut, when
# the script must fail and name that report.
PATHS_BAD := $(BUILD)/paths_bad
PATHS_BAD_RUN ?= $(PATHS_RUN_BASE)
PATHS_BAD_REPORT := timing/func/slow_1p08V_125C/setup.rpt

worst-paths-bad:
	@test -f $(PATHS_BAD_RUN)/$(PATHS_BAD_REPORT) \
	    || { echo "$(PATHS_BAD_RUN)/$(PATHS_BAD_REPORT) does not exist"; exit 1; }
	@rm -rf $(PATHS_BAD) && mkdir -p $(PATHS_BAD)/timing
	@copy=$(abspath $(PATHS_BAD))/timing; cd $(PATHS_BAD_RUN)/timing && for report in */*/setup.rpt */*/hold.rpt; do \
	    mkdir -p $$copy/$$(dirname $$report) && cp $$report $$copy/$$report; done

	@$(WORST_PATHS) --run $(PATHS_BAD) --out $(PATHS_BAD)/good.rst > $(PATHS_BAD)/good.txt 2>&1 \
	    || { cat $(PATHS_BAD)/good.txt; echo "worst_paths failed the copy before its slack line was cut"; exit 1; }

	@awk '!cut && / slack \((MET|VIOLATED)\)$$/ { cut = 1; next } { print } END { exit !cut }' \
	    $(PATHS_BAD_RUN)/$(PATHS_BAD_REPORT) > $(PATHS_BAD)/$(PATHS_BAD_REPORT) \
	    || { echo "no slack line in $(PATHS_BAD_RUN)/$(PATHS_BAD_REPORT)"; exit 1; }
	@if $(WORST_PATHS) --run $(PATHS_BAD) --out $(PATHS_BAD)/bad.rst > $(PATHS_BAD)/bad.txt 2>&1; then \
	    cat $(PATHS_BAD)/bad.txt; echo "worst_paths passed the bad case"; exit 1; fi
	@cat $(PATHS_BAD)/bad.txt
	@grep -F "worst_paths: $(PATHS_BAD)/$(PATHS_BAD_REPORT):" $(PATHS_BAD)/bad.txt | grep -q "has no slack line" \
	    || { echo "missing finding: $(PATHS_BAD)/$(PATHS_BAD_REPORT) has a path without a slack line"; exit 1; }
	@test ! -e $(PATHS_BAD)/bad.rst || { echo "worst_paths wrote a table for the bad case"; exit 1; }
	@echo "worst_paths failed on the cut slack line and named its report"

# Failing endpoints and worst setup paths at a period
# The routed base is timed on its slow-corner extraction, the placed one on
# estimated wires with ideal clocks. BREAKDOWN_PERIOD sets the core period.
BREAKDOWN := $(BUILD)/breakdown
BREAKDOWN_PERIOD ?= 6.666
BREAKDOWN_SCRIPTS := scripts/path_breakdown.tcl scripts/path_breakdown.py

.PHONY: path-breakdown path-breakdown-placed path-breakdown-bad

# $(call breakdown,name,database,SPEF or empty,title)
define breakdown
	@mkdir -p $(BREAKDOWN)/$(1)_$(BREAKDOWN_PERIOD)
	BREAKDOWN_DIR=$(BREAKDOWN)/$(1)_$(BREAKDOWN_PERIOD) PERIOD=$(BREAKDOWN_PERIOD) LAYOUT_DB=$(2) SPEF=$(3) \
	    $(PNR_ENV) $(PNR_RUN) scripts/path_breakdown.tcl > $(BREAKDOWN)/$(1)_$(BREAKDOWN_PERIOD)/run.log 2>&1 \
	    || { tail -20 $(BREAKDOWN)/$(1)_$(BREAKDOWN_PERIOD)/run.log; exit 1; }
	$(PYTHON) scripts/path_breakdown.py --reports $(BREAKDOWN)/$(1)_$(BREAKDOWN_PERIOD) --title "$(4)" \
	    --run "breakdown/$(1)_$(BREAKDOWN_PERIOD)" --out $(BREAKDOWN)/$(1)_$(BREAKDOWN_PERIOD).rst
	@grep -A20 "^Failing endpoints" $(BREAKDOWN)/$(1)_$(BREAKDOWN_PERIOD).rst | head -12
endef

path-breakdown: $(ECO_BASE).odb $(FINAL)/slow.spef $(BREAKDOWN_SCRIPTS)
	$(call breakdown,routed,$(ECO_BASE).odb,$(FINAL)/slow.spef,Routed base at $(BREAKDOWN_PERIOD) ns)

path-breakdown-placed: $(BUILD)/place/3_detail.odb $(BREAKDOWN_SCRIPTS)
	$(call breakdown,placed,$(BUILD)/place/3_detail.odb,,Placed base at $(BREAKDOWN_PERIOD) ns)

# Bad case: the routed reports with the slack line of their first path cut,
# which the script must refuse, naming the path.
path-breakdown-bad: path-breakdown
	@rm -rf $(BREAKDOWN)/bad && mkdir -p $(BREAKDOWN)/bad
	@cp $(BREAKDOWN)/routed_$(BREAKDOWN_PERIOD)/ends.rpt $(BREAKDOWN)/routed_$(BREAKDOWN_PERIOD)/pins.rpt \
	    $(BREAKDOWN)/routed_$(BREAKDOWN_PERIOD)/recursion.rpt $(BREAKDOWN)/bad/
	@awk '!cut && / slack \((MET|VIOLATED)\)$$/ { cut = 1; next } { print } END { exit !cut }' \
	    $(BREAKDOWN)/routed_$(BREAKDOWN_PERIOD)/paths.rpt > $(BREAKDOWN)/bad/paths.rpt \
	    || { echo "no slack line in the routed paths report"; exit 1; }
	@if $(PYTHON) scripts/path_breakdown.py --reports $(BREAKDOWN)/bad --title bad --run bad \
	    --out $(BREAKDOWN)/bad/bad.rst > $(BREAKDOWN)/bad/bad.txt 2>&1; then \
	    cat $(BREAKDOWN)/bad/bad.txt; echo "path_breakdown passed the bad case"; exit 1; fi
	@cat $(BREAKDOWN)/bad/bad.txt
	@grep -q "missing clock, setup or slack lines" $(BREAKDOWN)/bad/bad.txt \
	    || { echo "missing finding: a path without its slack line"; exit 1; }
	@echo "path_breakdown failed on the cut slack line"

# Worst-path tables by part of make signoff, and of each slot
.PHONY: worst-paths-base worst-paths-eco worst-paths-eco150 worst-paths-slot worst-paths-slot-eco
worst-paths-base:
	$(MAKE) --no-print-directory worst-paths PATHS_REVISIONS=

worst-paths-eco worst-paths-eco150:
	@mkdir -p $(PATHS)
	$(WORST_PATHS) --run $(PATHS_RUN.$(patsubst worst-paths-%,%,$@)) \
	    $(call paths_name,$(PATHS_RUN.$(patsubst worst-paths-%,%,$@))) \
	    --title "Worst timing paths of the $(PATHS_TITLE.$(patsubst worst-paths-%,%,$@))" \
	    --out $(PATHS)/$(patsubst worst-paths-%,%,$@).rst

PATHS_TITLE.sldc_slot := slot with the base revision
PATHS_TITLE.sldc_slot_eco := slot with the 145 MHz revision
worst-paths-slot worst-paths-slot-eco:
	@mkdir -p $(PATHS)
	$(eval slot := $(if $(filter worst-paths-slot-eco,$@),sldc_slot_eco,sldc_slot))
	$(WORST_PATHS) --run $(BUILD)/signoff/$(slot) $(call paths_name,$(BUILD)/signoff/$(slot)) \
	    --title "Worst timing paths of the $(PATHS_TITLE.$(slot))" --out $(PATHS)/$(slot).rst

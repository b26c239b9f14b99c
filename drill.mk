# Spare-cell drill: a late RTL fix made by metal alone on the routed base layout
# Its patches and recipes fit the RTL and base layout of release 1.7, so the
# Makefile no longer includes this file: run make spare-drill from a checkout
# of that release (6efbb4e).

include tools/drill.mk

DRILL := $(BUILD)/drill
DRILL_SCRIPTS := eco/spare_drill
DRILL_PATCH := $(DRILL_SCRIPTS)/first_beat.patch
DRILL_RECIPE := $(DRILL_SCRIPTS)/first_beat.recipe
DRILL_BAD_PATCH := $(DRILL_SCRIPTS)/tmr_flag.patch
DRILL_BAD_RECIPE := $(DRILL_SCRIPTS)/tmr_flag.recipe
DRILL_SYNTH := $(DRILL)/synth/$(DESIGN).v
DRILL_SOURCES := $(addprefix $(DRILL)/,$(RTL_SOURCES))
DRILL_SIGNOFF_CONFIG := signoff/$(DESIGN)_drill.toml
DRILL_SIGNOFF_OUT := $(BUILD)/signoff_drill
DRILL_SIGNOFF_CHECKS := frozen,equiv,rtl,routing,antenna,slack,electrical,drc,lvs
DRILL_CASES := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))
DRILL_FAILURE := spare_drill: the recipe cannot be made from the spares
DRILL_DATA_PIN_RECIPE := $(DRILL_SCRIPTS)/first_beat_data_pin.recipe
DRILL_DATA_PIN_FAILURE := /D is no clock pin
DRILL_FULL_TREE_FAILURE := has room under the fanout limit
# Every net of a clock tree has at least one load, so a limit of 1 leaves
# none with room.
DRILL_FULL_TREE_LIMIT := 1
DRILL_OUTPUTS := $(DRILL)/drill.def $(DRILL)/drill.v $(DRILL)/drill.rpt $(DRILL)/drill_pins.txt \
    $(DRILL)/slow.spef $(DRILL)/fast.spef

.PHONY: spare-drill spare-drill-bad spare-drill-signoff

spare-drill: $(DRILL)/drill_report.txt $(DRILL)/drill.gds $(DRILL)/equiv/patched/status.txt \
    $(DRILL)/equiv/unpatched/status.txt
	@cat $(DRILL)/drill_report.txt
	@echo "spare-drill: drill against the patched RTL, exit $$(cut -d' ' -f1 $(DRILL)/equiv/patched/status.txt)"
	@echo "spare-drill: drill against the unpatched RTL, exit $$(cut -d' ' -f1 $(DRILL)/equiv/unpatched/status.txt)," \
	    "differing at $$(cat $(DRILL)/equiv/unpatched/differences.txt)"

# $(call drill_rtl,folder,patch): a copy of the RTL with the patch applied
# The patch must apply exactly, without fuzz, so that it cannot land on RTL
# that has moved since it was written.
define drill_rtl
	rm -rf $(1)/rtl && mkdir -p $(1)
	cp --parents $(RTL_SOURCES) $(1)/
	patch -p1 -s -F0 --no-backup-if-mismatch -d $(1) < $(2)
endef

# Patched RTL, its file list and its design description
$(DRILL)/rtl/files.txt: $(DRILL_PATCH) $(RTL_SOURCES) design.json $(DRILL_SCRIPTS)/patched_design.py
	$(call drill_rtl,$(DRILL),$(DRILL_PATCH))
	$(PYTHON) $(DRILL_SCRIPTS)/patched_design.py --design design.json --rtl $(DRILL) --output $(DRILL)/design.json
	printf '%s\n' $(DRILL_SOURCES) > $@

$(DRILL)/design.json: $(DRILL)/rtl/files.txt

# Synthesis of the patched RTL, as the flow's
$(DRILL_SYNTH): $(DRILL)/rtl/files.txt $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FILES)
	@mkdir -p $(@D)
	$(SYNTH_RUN) $(@D)/run.json $(SYNTH_SCRIPT) top=$(DESIGN) platform=$(PLATFORM_DIR) \
	    sram_dir=$(SRAM_DIR) files=$< out=$(@D) block_bytes=$(BLOCK_BYTES) \
	    core_period=$(FLOW_PERIOD) threads=$(THREADS) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@if grep -h "$(SYNTH_LOG_FAILURES)" $(@D)/synth.log; then \
	    echo "synthesis: a constraint failed or matched nothing"; rm -f $@; exit 1; fi
	@grep -h "$(SYNTH_LOG_SUMMARY)" $(@D)/synth.log

# The drill on the routed base database
# $(call drill_stage,recipe,folder)
drill_stage = DRILL_INPUT=$(ECO_BASE).odb DRILL_RECIPE=$(1) DRILL_OUT=$(2) $(PNR_ENV) $(PNR_RUN) $(DRILL_SCRIPTS)/drill.tcl

$(DRILL)/drill.odb: $(ECO_BASE).odb $(DRILL_RECIPE) $(DRILL)/rtl/files.txt $(DRILL_SCRIPTS)/drill.tcl $(FLOW_COMMON)
	@mkdir -p $(DRILL)/logs
	$(call drill_stage,$(DRILL_RECIPE),$(DRILL)) > $(DRILL)/logs/drill.log 2>&1 \
	    || { grep -h "^spare_drill:" $(DRILL)/logs/drill.log; tail -5 $(DRILL)/logs/drill.log; rm -f $@; exit 1; }
	$(CHECK_STAGE) --log $(DRILL)/logs/drill.log --reports $(DRILL)/reports --stage 3_detail_route \
	    || { rm -f $@; exit 1; }

$(DRILL_OUTPUTS): $(DRILL)/drill.odb

# Timing at the flow's period, base and drill alike, each mode and corner in
# a session of its own; the drill's sessions also time the paths through the
# spares that it took.
$(DRILL)/base/timing_%.summary: $(ECO_BASE).odb $(FINAL)/slow.spef eco/timing.tcl eco/settings.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)/logs
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) PERIOD=$(FLOW_PERIOD) LAYOUT_DB=$(ECO_BASE).odb \
	    SPEF_DIR=$(FINAL) SUMMARY=$@ $(PNR_ENV) $(PNR_RUN) eco/timing.tcl > $(@D)/logs/timing_$*.log 2>&1 \
	    || { tail -20 $(@D)/logs/timing_$*.log; rm -f $@; exit 1; }
	$(CHECK_STAGE) --log $(@D)/logs/timing_$*.log --reports $(@D) --stage timing || { rm -f $@; exit 1; }

$(DRILL)/timing_%.summary $(DRILL)/paths_%.txt: $(DRILL)/drill.odb $(DRILL_SCRIPTS)/timing.tcl eco/timing.tcl \
    eco/settings.tcl $(FLOW_COMMON)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) PERIOD=$(FLOW_PERIOD) LAYOUT_DB=$(DRILL)/drill.odb \
	    SPEF_DIR=$(DRILL) SUMMARY=$(DRILL)/timing_$*.summary DRILL_PINS=$(DRILL)/drill_pins.txt \
	    DRILL_PATHS=$(DRILL)/paths_$*.txt $(PNR_ENV) $(PNR_RUN) $(DRILL_SCRIPTS)/timing.tcl \
	    > $(DRILL)/logs/timing_$*.log 2>&1 \
	    || { tail -20 $(DRILL)/logs/timing_$*.log; rm -f $(DRILL)/timing_$*.summary $(DRILL)/paths_$*.txt; exit 1; }
	$(CHECK_STAGE) --log $(DRILL)/logs/timing_$*.log --reports $(DRILL) --stage timing \
	    || { rm -f $(DRILL)/timing_$*.summary $(DRILL)/paths_$*.txt; exit 1; }

# The drill's own judgement: route, cells against the base DEF, timing
$(DRILL)/drill_report.txt: $(DRILL)/drill.odb $(FINAL_DEF) $(DRILL_SCRIPTS)/drill_report.py eco/count_touched.py \
    $(foreach case,$(DRILL_CASES),$(DRILL)/base/timing_$(case).summary $(DRILL)/timing_$(case).summary $(DRILL)/paths_$(case).txt)
	$(PYTHON) $(DRILL_SCRIPTS)/drill_report.py --drill $(DRILL)/drill.rpt --base-def $(FINAL_DEF) \
	    --drill-def $(DRILL)/drill.def --before $(foreach case,$(DRILL_CASES),$(DRILL)/base/timing_$(case).summary) \
	    --after $(foreach case,$(DRILL_CASES),$(DRILL)/timing_$(case).summary) \
	    --paths $(foreach case,$(DRILL_CASES),$(DRILL)/paths_$(case).txt) --report $@.new > /dev/null \
	    || { cat $@.new 2>/dev/null; rm -f $@.new; exit 1; }
	mv $@.new $@

# GDS of the drill
$(DRILL)/drill.gds: $(DRILL)/drill.def scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $(DRILL)/drill.def --top $(DESIGN) --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(addprefix --lef ,$(LEF_FILES)) \
	    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(addprefix --gds $(SRAM_DIR)/gds/,$(addsuffix .gds,$(MACROS))) \
	    --output $@ > $(DRILL)/merge_gds.log 2>&1 || { cat $(DRILL)/merge_gds.log; rm -f $@; exit 1; }
	@cat $(DRILL)/merge_gds.log

# Proofs
# The drill's netlist must equal the patched RTL, with the patched
# synthesis as hints, and differ from the unpatched RTL at m_axis_tuser
# alone, by the job of the placed netlist's proof.
$(DRILL)/equiv/patched/status.txt: EQUIV_HINTS = $(realpath $(DRILL)/synth/stages)
$(DRILL)/equiv/patched/status.txt: $(DRILL)/drill.v $(DRILL_SYNTH)
	$(call equiv_prepare,$(@D),$(DRILL)/drill.v,$(DRILL_SOURCES))
	$(call equiv_job_run,$(@D),spare-drill: drill against the patched RTL)
	$(call equiv_verdict,$(@D),0)

$(DRILL)/equiv/unpatched/status.txt: $(DRILL)/drill.v
	$(call equiv_prepare,$(@D),$(DRILL)/drill.v,$(RTL_SOURCES))
	$(call equiv_job_run,$(@D),spare-drill: drill against the unpatched RTL)
	$(call equiv_verdict,$(@D),$(EQUIV_NOT_EQUIVALENT))
	{ $(call equiv_differences,$(@D)) || true; } | paste -sd' ' > $(@D)/differences.txt
	@test "$$(cat $(@D)/differences.txt)" = "m_axis_tuser" \
	    || { echo "spare-drill: the unpatched RTL differs at '$$(cat $(@D)/differences.txt)', not at m_axis_tuser alone"; exit 1; }

# $(call drill_refusal,recipe,folder,settings,message): the stage must stop
# on the recipe with the message and write no layout
define drill_refusal
	mkdir -p $(2)/logs
	@status=0; $(3) $(call drill_stage,$(1),$(2)) > $(2)/logs/drill.log 2>&1 || status=$$?; \
	    grep -h "spare_drill:" $(2)/logs/drill.log || true; \
	    if [ $$status -eq 0 ]; then echo "spare-drill-bad: the stage passed $(1)"; exit 1; fi; \
	    grep -qF "$(4)" $(2)/logs/drill.log \
	        || { tail -5 $(2)/logs/drill.log; echo "spare-drill-bad: the stage failed on $(1), but not with '$(4)'"; exit 1; }; \
	    if ls $(2)/*.odb $(2)/*.def > /dev/null 2>&1; then \
	        echo "spare-drill-bad: the stage wrote a layout for $(1)"; exit 1; fi
endef

# Bad cases
# A recipe that the spares cannot make must stop the stage before any edit,
# with the stage's own message. So must a clock line on a data pin, and a
# clock tree with no net that has room, which the routed base does not have
# and a lowered fanout limit makes.
spare-drill-bad: $(ECO_BASE).odb $(DRILL_BAD_PATCH) $(DRILL_BAD_RECIPE) $(DRILL_DATA_PIN_RECIPE) $(DRILL_RECIPE) \
    $(DRILL_SCRIPTS)/drill.tcl
	rm -rf $(DRILL)/bad && mkdir -p $(DRILL)/bad/logs
	$(call drill_rtl,$(DRILL)/bad,$(DRILL_BAD_PATCH))
	@status=0; $(call drill_stage,$(DRILL_BAD_RECIPE),$(DRILL)/bad) > $(DRILL)/bad/logs/drill.log 2>&1 || status=$$?; \
	    grep -h "^spare_drill:" $(DRILL)/bad/logs/drill.log || true; \
	    if [ $$status -eq 0 ]; then echo "spare-drill-bad: the stage passed the bad recipe"; exit 1; fi; \
	    grep -qF "$(DRILL_FAILURE)" $(DRILL)/bad/logs/drill.log \
	        || { tail -5 $(DRILL)/bad/logs/drill.log; echo "spare-drill-bad: the stage failed, but not for want of spares"; exit 1; }; \
	    if ls $(DRILL)/bad/*.odb $(DRILL)/bad/*.def > /dev/null 2>&1; then \
	        echo "spare-drill-bad: the stage wrote a layout"; exit 1; fi
	@echo "spare-drill-bad: the stage refused the recipe for want of spares, as it must"
	$(call drill_refusal,$(DRILL_DATA_PIN_RECIPE),$(DRILL)/bad/data_pin,,$(DRILL_DATA_PIN_FAILURE))
	@echo "spare-drill-bad: the stage refused a clock line on a data pin, as it must"
	$(call drill_refusal,$(DRILL_RECIPE),$(DRILL)/bad/full_tree,DRILL_MAX_FANOUT=$(DRILL_FULL_TREE_LIMIT),$(DRILL_FULL_TREE_FAILURE))
	@echo "spare-drill-bad: the stage refused a clock tree without room under a limit of $(DRILL_FULL_TREE_LIMIT), as it must"

# Sign-off of the drill, by the groups that judge a metal-only change
spare-drill-signoff: spare-drill
	signoff run $(DRILL_SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --only $(DRILL_SIGNOFF_CHECKS) \
	    --out $(DRILL_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

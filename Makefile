# sldc_enc: synthesis, layout to GDS, and sign-off

# The kit and the flow platform, where the environment does not name them
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := sldc_enc
BUILD ?= build
PYTHON ?= python3
BLOCK_BYTES ?= 48
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_PERIOD := $(shell sed -n 's/^set flow_period //p' flow/settings.tcl)
RTL_SOURCES ?= $(shell $(PYTHON) scripts/rtl_files.py)

SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
# LAYOUT_SETTINGS names a derivative's settings, which override the base's.
LAYOUT_SETTINGS ?=
SETTINGS_FILES := flow/settings.tcl $(LAYOUT_SETTINGS)
FLOW_COMMON := flow/common.tcl $(SETTINGS_FILES) flow/spares.tcl flow/reset_tree.tcl tools/tools.mk $(SDC_FILES)
SYNTH_OUT := $(BUILD)/synth/$(DESIGN).v
PLACED_DEF := $(BUILD)/place/placed.def
PLAN := $(BUILD)/floorplan/plan.tcl
FINAL := $(BUILD)/final
FINAL_DEF := $(FINAL)/$(DESIGN).def
FINAL_GDS := $(FINAL)/$(DESIGN).gds
FINAL_NETLIST := $(FINAL)/$(DESIGN).v
# SIGNOFF_NAME picks the sign-off files of a derivative.
SIGNOFF_NAME ?= $(DESIGN)
SIGNOFF_CONFIG ?= signoff/$(SIGNOFF_NAME).toml
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: all synth floorplan place cts route gds timing image layout-image check-floorplan die-size \
    check-floorplan-bad check-stage-bad early signoff signoff-run signoff-timing scan-sim xsim clean FORCE
all: gds timing check-floorplan

# Content stamps
# A stamp is rewritten only when the content of its inputs or its settings
# change, so a stage reruns on new content, never on a newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(strip $(1))"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Synthesis
synth: $(SYNTH_OUT)

$(BUILD)/synth/files.txt: FORCE
	@mkdir -p $(@D)
	@test -n "$(RTL_SOURCES)" || { echo "no RTL sources"; exit 1; }
	@printf '%s\n' $(RTL_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(BUILD)/synth/inputs.sha: $(BUILD)/synth/files.txt $(RTL_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FILES) FORCE
	$(call stamp,$(BLOCK_BYTES) $(FLOW_PERIOD))

$(SYNTH_OUT): $(BUILD)/synth/inputs.sha
	$(SYNTH_RUN) $(BUILD)/synth/run.json $(SYNTH_SCRIPT) top=$(DESIGN) platform=$(PLATFORM_DIR) \
	    sram_dir=$(SRAM_DIR) files=$(BUILD)/synth/files.txt out=$(BUILD)/synth block_bytes=$(BLOCK_BYTES) \
	    core_period=$(FLOW_PERIOD) threads=$(THREADS) > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@if grep -h "$(SYNTH_LOG_FAILURES)" $(BUILD)/synth/synth.log; then \
	    echo "synthesis: a constraint failed or matched nothing"; rm -f $@; exit 1; fi
	@grep -h "$(SYNTH_LOG_SUMMARY)" $(BUILD)/synth/synth.log

# Layout stages
# Each stage reads the database of the one before and writes its own .odb
# and DEF. Its log and reports are checked before the next stage may start.
PNR_ENV := BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) THREADS=$(THREADS) NETLIST=$(SYNTH_OUT) \
    LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)
CHECK_STAGE := $(PYTHON) scripts/check_stage.py

# $(call pnr_stage,folder,stage,script,input)
define pnr_stage
$(BUILD)/$(1)/$(2).sha: $(4) flow/$(3) $(FLOW_COMMON) scripts/check_stage.py FORCE
	$$(call stamp,$(2))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	$(PNR_ENV) $(PNR_RUN) flow/$(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/$(2).log; rm -f $$@; exit 1; }
	$(CHECK_STAGE) --log $(BUILD)/$(1)/logs/$(2).log --reports $(BUILD)/$(1)/reports --stage $(2) \
	    || { rm -f $$@; exit 1; }
endef

$(eval $(call pnr_stage,floorplan,1_floorplan,floorplan.tcl,$(SYNTH_OUT)))
$(eval $(call pnr_stage,floorplan,2_macros,macros.tcl,$(BUILD)/floorplan/1_floorplan.odb))
$(eval $(call pnr_stage,floorplan,3_pins,pins.tcl,$(BUILD)/floorplan/2_macros.odb))
$(eval $(call pnr_stage,floorplan,4_scan,scan_insert.tcl,$(BUILD)/floorplan/3_pins.odb))
$(eval $(call pnr_stage,floorplan,5_pdn,pdn.tcl,$(BUILD)/floorplan/4_scan.odb))
$(eval $(call pnr_stage,place,1_global,global_place.tcl,$(BUILD)/floorplan/5_pdn.odb))
$(eval $(call pnr_stage,place,2_stitch,scan_stitch.tcl,$(BUILD)/place/1_global.odb))
$(eval $(call pnr_stage,place,3_detail,detail_place.tcl,$(BUILD)/place/2_stitch.odb))

$(eval $(call pnr_stage,cts,1_tree,cts.tcl,$(BUILD)/place/3_detail.odb))
$(eval $(call pnr_stage,route,1_global_route,global_route.tcl,$(BUILD)/cts/1_tree.odb))
$(eval $(call pnr_stage,route,2_fill,fill.tcl,$(BUILD)/route/1_global_route.odb))
$(eval $(call pnr_stage,route,3_detail_route,detail_route.tcl,$(BUILD)/route/2_fill.odb))

floorplan: $(BUILD)/floorplan/5_pdn.odb
place: $(PLACED_DEF)
cts: $(BUILD)/cts/1_tree.odb
route: $(FINAL_DEF) $(FINAL_NETLIST)
gds: $(FINAL_GDS)

$(PLACED_DEF): $(BUILD)/place/3_detail.odb
	cp $(BUILD)/place/3_detail.def $@

$(FINAL_DEF): $(BUILD)/route/3_detail_route.odb
	@mkdir -p $(@D)
	cp $(BUILD)/route/3_detail_route.def $@

$(FINAL_NETLIST): $(BUILD)/route/3_detail_route.odb
	@mkdir -p $(@D)
	cp $(BUILD)/route/3_detail_route.v $@

# GDS: the routed DEF with the cells' and SRAMs' own layouts
$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $(FINAL_DEF) --top $(DESIGN) --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(addprefix --lef ,$(LEF_FILES)) \
	    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(addprefix --gds $(SRAM_DIR)/gds/,$(addsuffix .gds,$(MACROS))) \
	    --output $@ > $(FINAL)/merge_gds.log 2>&1 || { cat $(FINAL)/merge_gds.log; rm -f $@; exit 1; }
	@cat $(FINAL)/merge_gds.log

# Timing after routing
# Parasitics are extracted once; each mode is then timed at each corner in a
# session of its own, func at both periods of the settings.
TIMING_CORNERS := slow fast
TIMING_MODES := func shift
TIMING_SUMMARIES := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(FINAL)/reports/timing_$(mode)_$(corner).summary))

timing: $(FINAL)/reports/timing.rpt

$(FINAL)/slow.spef: $(BUILD)/route/3_detail_route.odb flow/extract.tcl $(FLOW_COMMON)
	@mkdir -p $(FINAL)/logs
	$(PNR_ENV) $(PNR_RUN) flow/extract.tcl > $(FINAL)/logs/extract.log 2>&1 \
	    || { tail -20 $(FINAL)/logs/extract.log; rm -f $@; exit 1; }
	$(CHECK_STAGE) --log $(FINAL)/logs/extract.log --reports $(FINAL)/reports --stage extract || { rm -f $@; exit 1; }

$(FINAL)/reports/timing_%.summary: $(FINAL)/slow.spef flow/final_timing.tcl $(FLOW_COMMON)
	@mkdir -p $(FINAL)/logs
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(PNR_ENV) $(PNR_RUN) flow/final_timing.tcl \
	    > $(FINAL)/logs/timing_$*.log 2>&1 || { tail -20 $(FINAL)/logs/timing_$*.log; rm -f $@; exit 1; }
	$(CHECK_STAGE) --log $(FINAL)/logs/timing_$*.log --reports $(FINAL)/reports --stage timing || { rm -f $@; exit 1; }

$(FINAL)/reports/timing.rpt: $(TIMING_SUMMARIES)
	@{ echo "mode corner period setup_wns setup_tns hold_wns hold_tns"; \
	    for file in $^; do grep -q "^end timing" $$file || { echo "$$file is cut short" >&2; exit 1; }; \
	    grep -v "^end timing" $$file; done; } | column -t > $@
	@cat $@

# Pictures of the placed and the routed layout
# The routed one is labelled for the documents, where it is committed.
image: $(BUILD)/place/placed.png
LAYOUT_PNG ?= doc/images/layout.png
layout-image: $(LAYOUT_PNG)

$(BUILD)/place/placed.png: $(PLACED_DEF) flow/image.tcl
	IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$@ IMAGE_RESOLUTION=1.5 PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(VIEWER_RUN) flow/image.tcl > $(BUILD)/place/logs/image.log 2>&1 \
	    || { tail -20 $(BUILD)/place/logs/image.log; exit 1; }

$(LAYOUT_PNG): $(FINAL_DEF) scripts/layout_picture.tcl
	@mkdir -p $(@D) $(FINAL)/logs
	IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$@ IMAGE_WIDTH=1600 PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(VIEWER_RUN) -threads $(THREADS) -gui scripts/layout_picture.tcl > $(FINAL)/logs/image.log 2>&1 \
	    || { tail -20 $(FINAL)/logs/image.log; exit 1; }

# Floorplan and scan targets
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix $(SRAM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))
BAD_CASE := tests/cases/floorplan_bad

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) $(addprefix --settings ,$(SETTINGS_FILES)) --settings $(PLAN) \
	    $(addprefix --lef ,$(LEF_FILES)) | tee $(BUILD)/place/reports/check_floorplan.rpt

# Die width for the target utilization, measured on the placed layout;
# UPDATE=1 writes it into the settings.
die-size: $(PLACED_DEF)
	$(PYTHON) scripts/size_die.py --def $(PLACED_DEF) $(addprefix --settings ,$(SETTINGS_FILES)) \
	    $(addprefix --lef ,$(LEF_FILES)) $(if $(UPDATE),--update)

# The checker must fail on the bad case, with each finding that the case lists.
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/check_floorplan.py --def $(BAD_CASE)/placed.def --settings $(BAD_CASE)/settings.tcl \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(BAD_CASE)/macros.lef > $(BUILD)/check_floorplan_bad.txt \
	    && { cat $(BUILD)/check_floorplan_bad.txt; echo "check_floorplan passed the bad case"; exit 1; } || true
	@cat $(BUILD)/check_floorplan_bad.txt
	@while read -r line; do grep -qF "FAIL $$line" $(BUILD)/check_floorplan_bad.txt \
	    || { echo "missing finding: $$line"; exit 1; }; done < $(BAD_CASE)/expected.txt
	@echo "check_floorplan failed on the bad case with every expected finding"

# The stage checker must fail on the bad reports, with each listed finding.
STAGE_CASE := tests/cases/stage_bad

check-stage-bad:
	@mkdir -p $(BUILD)
	@$(CHECK_STAGE) --log $(STAGE_CASE)/1_global.log --reports $(STAGE_CASE)/reports --stage 1_global \
	    > $(BUILD)/check_stage_bad.txt && { cat $(BUILD)/check_stage_bad.txt; echo "check_stage passed the bad case"; exit 1; } || true
	@cat $(BUILD)/check_stage_bad.txt
	@while read -r line; do grep -qF "check_stage 1_global: $$line" $(BUILD)/check_stage_bad.txt \
	    || { echo "missing finding: $$line"; exit 1; }; done < $(STAGE_CASE)/expected.txt
	@echo "check_stage failed on the bad case with every expected finding"

# Early sign-off of the constraints on the placed layout
early: $(PLACED_DEF)
	@test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) does not exist yet"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Sign-off
# signoff rebuilds what is out of date, then runs the sign-off tool and the
# project's own checks, each to its log, and prints one summary. The sign-off
# configurations read the layout from the folder that their build variable
# names, which follows BUILD here.
SIGNOFF_OUT := $(BUILD)/signoff
# The checks come in parts, each of which can run alone from its own clone
# (make signoff SIGNOFF_PARTS=eco), so that a release runs them side by side.
# Each slot's sign-off follows its encoder's own run, which it names.
SIGNOFF_CHECKS.base := signoff-run signoff-slot slot-bench slot-bench-bad slot-scan-sim slot-scan-sim-bad flat-timing \
    flat-timing-bad slot-ring worst-paths-slot abstract-access-bad scan-sim xsim check-floorplan equiv rtl-assertions-bad \
    gate-check rtl-compare-1.3 rtl-compare-bad power-units-base power-modes clock-report clock-power macro-access \
    spares spares-bad worst-paths-base worst-paths-bad path-breakdown \
    path-breakdown-bad handoff check-views
SIGNOFF_CHECKS.eco := signoff-eco signoff-slot-eco slot-scan-sim-eco flat-timing-eco worst-paths-slot-eco eco-same \
    scan-sim-eco xsim-eco power-modes-eco power-units-eco spares-eco worst-paths-eco
SIGNOFF_CHECKS.eco150 := signoff-eco150 scan-sim-eco150 xsim-eco150 power-modes-eco150 spares-eco150 handoff-eco150 \
    check-views-eco150 worst-paths-eco150 power-units-eco150
SIGNOFF_CHECKS.compact := signoff-compact
SIGNOFF_PARTS ?= base eco eco150 compact
SIGNOFF_CHECKS := $(foreach part,$(SIGNOFF_PARTS),$(SIGNOFF_CHECKS.$(part)))

signoff: gds timing
	@mkdir -p $(SIGNOFF_OUT)/logs
	@rm -f $(SIGNOFF_OUT)/summary.new; failed=0; for check in $(SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/logs/$$check.log 2>&1; then result=pass; \
	    else result=FAIL; failed=1; fi; \
	    printf '%-16s %-5s %s\n' $$check $$result $(SIGNOFF_OUT)/logs/$$check.log >> $(SIGNOFF_OUT)/summary.new; \
	done; \
	grep -hs "^SIGNOFF " $(SIGNOFF_OUT)/logs/signoff-run.log | tail -1 | sed 's/^/signoff-run:     /' >> $(SIGNOFF_OUT)/summary.new || true; \
	for revision in eco eco150; do grep -hs "^signoff-eco-run: SIGNOFF " $(SIGNOFF_OUT)/$(DESIGN)_$$revision/summary.txt \
	    | tail -1 | sed "s/^signoff-eco-run:/$$revision:/" >> $(SIGNOFF_OUT)/summary.new || true; done; \
	for slot in signoff-slot signoff-slot-eco; do grep -hs "^SIGNOFF " $(SIGNOFF_OUT)/logs/$$slot.log \
	    | tail -1 | sed "s/^/$$slot: /" >> $(SIGNOFF_OUT)/summary.new || true; done; \
	grep -hs "^compact" $(COMPACT_OUT)/summary.txt >> $(SIGNOFF_OUT)/summary.new || true; \
	mv $(SIGNOFF_OUT)/summary.new $(SIGNOFF_OUT)/summary.txt; cat $(SIGNOFF_OUT)/summary.txt; exit $$failed

# SIGNOFF_FLAGS passes more options, such as --record.
SIGNOFF_FLAGS ?=

signoff-run: gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --out $(SIGNOFF_OUT)/$(DESIGN) $(SIGNOFF_FLAGS)

signoff-timing: gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --only slack,electrical,clocks --out $(SIGNOFF_OUT)/timing

# The kit's whole DRC deck, extra rules included, on the GDS of each revision.
# It takes over an hour, the extra rules on one core, so it stays out of
# make signoff and is run once on each final layout.
DRC_FULL_CONFIG := signoff/$(SIGNOFF_NAME)_drc.toml

.PHONY: drc-full drc-full-eco drc-full-eco150
drc-full: gds
	signoff run $(DRC_FULL_CONFIG) -j $(THREADS) -D build=$(BUILD) --only drc --out $(SIGNOFF_OUT)/drc_full_base

drc-full-eco: eco
	signoff run $(DRC_FULL_CONFIG) -j $(THREADS) -D build=$(BUILD) -D layout=eco/$(DESIGN)_eco --only drc \
	    --out $(SIGNOFF_OUT)/drc_full_eco

drc-full-eco150: eco150
	signoff run $(DRC_FULL_CONFIG) -j $(THREADS) -D build=$(BUILD) -D layout=eco150/$(DESIGN)_eco150 --only drc \
	    --out $(SIGNOFF_OUT)/drc_full_eco150

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(FINAL)

include eco.mk
include checks.mk
include ci.mk
include power.mk
include spares.mk
include paths.mk
include rtl_compare.mk
include compact.mk
include slot.mk
include slot_sim.mk
include slot_flat.mk

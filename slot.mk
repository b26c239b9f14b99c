# The slot: a parent level that places the hardened encoder from its hand-off
# views among its neighbours' boundary registers (doc/floorplan.rst, The slot)
# SLOT_NAME picks the configuration: sldc_slot holds the base revision,
# sldc_slot_eco the 145 MHz revision. Each has its own build folder.

SLOT_NAME ?= sldc_slot
SLOT_REVISION.sldc_slot := base
SLOT_REVISION.sldc_slot_eco := eco
SLOT_PERIOD.sldc_slot := 7.142
SLOT_PERIOD.sldc_slot_eco := 6.896
SLOT_REVISION := $(SLOT_REVISION.$(SLOT_NAME))
SLOT_PERIOD := $(SLOT_PERIOD.$(SLOT_NAME))
$(if $(SLOT_REVISION),,$(error SLOT_NAME is sldc_slot or sldc_slot_eco, not $(SLOT_NAME)))

SLOT := $(BUILD)/slot/$(SLOT_NAME)
SLOT_TOP := sldc_slot
SLOT_VIEWS := $(HANDOFF)/$(SLOT_REVISION)
SLOT_BLOCK_LEF := $(SLOT_VIEWS)/$(DESIGN).lef
SLOT_BLOCK_GDS := $(SLOT_VIEWS)/$(DESIGN).gds
SLOT_BLOCK_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(SLOT_VIEWS)/$(DESIGN)_$(corner).lib \
    $(SLOT_VIEWS)/reports/clocks_$(corner).rpt)
SLOT_RTL := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/skid_buffer.sv rtl/pass_register.sv rtl/sldc_slot.sv
SLOT_SDC := constraints/slot/func.sdc constraints/slot/shift.sdc constraints/slot/common.sdc
SLOT_FLOW_COMMON := flow/slot/common.tcl flow/slot/settings.tcl flow/common.tcl flow/settings.tcl tools/tools.mk \
    tools/slot.mk $(SLOT_SDC)
SLOT_SYNTH_OUT := $(SLOT)/synth/$(SLOT_TOP).v
SLOT_FINAL := $(SLOT)/final
SLOT_GDS := $(SLOT_FINAL)/$(SLOT_TOP).gds

include tools/slot.mk

.PHONY: slot-synth slot-floorplan slot-place slot-cts slot-route slot-gds slot-timing slot-layout-image

# Synthesis of the slot's own logic, the encoder a cell of its model
slot-synth: $(SLOT_SYNTH_OUT)

$(SLOT)/synth/files.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SLOT_RTL) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SLOT)/synth/inputs.sha: $(SLOT)/synth/files.txt $(SLOT_RTL) $(SLOT_SYNTH_SCRIPT) $(SLOT_SDC) \
    $(SLOT_VIEWS)/$(DESIGN)_slow.lib $(SLOT_BLOCK_LEF) FORCE
	$(call stamp,$(SLOT_PERIOD))

$(SLOT_SYNTH_OUT): $(SLOT)/synth/inputs.sha
	$(SLOT_SYNTH_RUN) $(SLOT)/synth/run.json $(SLOT_SYNTH_SCRIPT) top=$(SLOT_TOP) platform=$(PLATFORM_DIR) \
	    block_lib=$(SLOT_VIEWS)/$(DESIGN)_slow.lib block_lef=$(SLOT_BLOCK_LEF) files=$(SLOT)/synth/files.txt \
	    out=$(SLOT)/synth core_period=$(SLOT_PERIOD) threads=$(THREADS) > $(SLOT)/synth/synth.log 2>&1 \
	    || { tail -20 $(SLOT)/synth/synth.log; exit 1; }
	@if grep -h "$(SYNTH_LOG_FAILURES)" $(SLOT)/synth/synth.log; then \
	    echo "synthesis: a constraint failed or matched nothing"; rm -f $@; exit 1; fi
	@grep -h "$(SYNTH_LOG_SUMMARY)" $(SLOT)/synth/synth.log

# Layout stages, as the encoder's, each from the database of the one before
SLOT_ENV := BUILD_DIR=$(SLOT) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) THREADS=$(THREADS) \
    NETLIST=$(SLOT_SYNTH_OUT) LAYOUT_SETTINGS=flow/slot/settings.tcl BLOCK_VIEWS=$(SLOT_VIEWS) SLOT_PERIOD=$(SLOT_PERIOD)

# $(call slot_stage,folder,stage,script,input)
define slot_stage
$(SLOT)/$(1)/$(2).sha: $(4) flow/slot/$(3) $(SLOT_FLOW_COMMON) $(SLOT_BLOCK_LIBS) scripts/check_stage.py FORCE
	$$(call stamp,$(2) $(SLOT_PERIOD))

$(SLOT)/$(1)/$(2).odb: $(SLOT)/$(1)/$(2).sha
	@mkdir -p $(SLOT)/$(1)/logs
	@echo "$(SLOT_NAME) $(1): $(2)"
	$(SLOT_ENV) $(PNR_RUN) flow/slot/$(3) > $(SLOT)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -20 $(SLOT)/$(1)/logs/$(2).log; rm -f $$@; exit 1; }
	$(CHECK_STAGE) --log $(SLOT)/$(1)/logs/$(2).log --reports $(SLOT)/$(1)/reports --stage $(2) \
	    || { rm -f $$@; exit 1; }
endef

$(eval $(call slot_stage,floorplan,1_floorplan,floorplan.tcl,$(SLOT_SYNTH_OUT) $(SLOT_BLOCK_LEF)))
$(eval $(call slot_stage,floorplan,4_scan,scan_insert.tcl,$(SLOT)/floorplan/1_floorplan.odb))
$(eval $(call slot_stage,floorplan,5_pdn,pdn.tcl,$(SLOT)/floorplan/4_scan.odb))
$(eval $(call slot_stage,place,1_global,global_place.tcl,$(SLOT)/floorplan/5_pdn.odb))
$(eval $(call slot_stage,place,2_stitch,scan_stitch.tcl,$(SLOT)/place/1_global.odb))
$(eval $(call slot_stage,place,3_detail,detail_place.tcl,$(SLOT)/place/2_stitch.odb))
$(eval $(call slot_stage,cts,1_tree,cts.tcl,$(SLOT)/place/3_detail.odb))
$(eval $(call slot_stage,route,1_global_route,global_route.tcl,$(SLOT)/cts/1_tree.odb))
$(eval $(call slot_stage,route,2_fill,fill.tcl,$(SLOT)/route/1_global_route.odb))
$(eval $(call slot_stage,route,3_detail_route,detail_route.tcl,$(SLOT)/route/2_fill.odb))

slot-floorplan: $(SLOT)/floorplan/5_pdn.odb
slot-place: $(SLOT)/place/3_detail.odb
slot-cts: $(SLOT)/cts/1_tree.odb
slot-route: $(SLOT_FINAL)/$(SLOT_TOP).def $(SLOT_FINAL)/$(SLOT_TOP).v
slot-gds: $(SLOT_GDS) $(SLOT_FINAL)/$(SLOT_TOP).v

$(SLOT_FINAL)/$(SLOT_TOP).def: $(SLOT)/route/3_detail_route.odb
	@mkdir -p $(@D)
	cp $(SLOT)/route/3_detail_route.def $@

$(SLOT_FINAL)/$(SLOT_TOP).v: $(SLOT)/route/3_detail_route.odb
	@mkdir -p $(@D)
	cp $(SLOT)/route/3_detail_route.v $@

# GDS: the routed DEF with the cells' layouts and the encoder's GDS
$(SLOT_GDS): $(SLOT_FINAL)/$(SLOT_TOP).def $(SLOT_BLOCK_GDS) scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $(SLOT_FINAL)/$(SLOT_TOP).def --top $(SLOT_TOP) --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(SLOT_BLOCK_LEF) \
	    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --gds $(SLOT_BLOCK_GDS) \
	    --output $@ > $(SLOT_FINAL)/merge_gds.log 2>&1 || { cat $(SLOT_FINAL)/merge_gds.log; rm -f $@; exit 1; }
	@cat $(SLOT_FINAL)/merge_gds.log

# Parasitics and timing of the routed slot with the encoder's models
SLOT_TIMING_SUMMARIES := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
    $(SLOT_FINAL)/reports/timing_$(mode)_$(corner).summary))

slot-timing: $(SLOT_FINAL)/reports/timing.rpt

$(SLOT_FINAL)/slow.spef: $(SLOT)/route/3_detail_route.odb flow/slot/extract.tcl $(SLOT_FLOW_COMMON)
	@mkdir -p $(SLOT_FINAL)/logs
	$(SLOT_ENV) $(PNR_RUN) flow/slot/extract.tcl > $(SLOT_FINAL)/logs/extract.log 2>&1 \
	    || { tail -20 $(SLOT_FINAL)/logs/extract.log; rm -f $@; exit 1; }
	$(CHECK_STAGE) --log $(SLOT_FINAL)/logs/extract.log --reports $(SLOT_FINAL)/reports --stage extract || { rm -f $@; exit 1; }

$(SLOT_FINAL)/fast.spef $(SLOT_FINAL)/nominal.spef: $(SLOT_FINAL)/slow.spef

$(SLOT_FINAL)/reports/timing_%.summary: $(SLOT_FINAL)/slow.spef flow/slot/final_timing.tcl $(SLOT_FLOW_COMMON)
	@mkdir -p $(SLOT_FINAL)/logs
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(SLOT_ENV) $(PNR_RUN) flow/slot/final_timing.tcl \
	    > $(SLOT_FINAL)/logs/timing_$*.log 2>&1 || { tail -20 $(SLOT_FINAL)/logs/timing_$*.log; rm -f $@; exit 1; }
	$(CHECK_STAGE) --log $(SLOT_FINAL)/logs/timing_$*.log --reports $(SLOT_FINAL)/reports --stage timing || { rm -f $@; exit 1; }

$(SLOT_FINAL)/reports/timing.rpt: $(SLOT_TIMING_SUMMARIES)
	@{ echo "mode corner period setup_wns setup_tns hold_wns hold_tns"; \
	    for file in $^; do grep -q "^end timing" $$file || { echo "$$file is cut short" >&2; exit 1; }; \
	    grep -v "^end timing" $$file; done; } | column -t > $@
	@cat $@

# Picture of the routed slot for the documents
SLOT_PNG := doc/images/slot.png
slot-layout-image: $(SLOT_PNG)

$(SLOT_PNG): $(SLOT_FINAL)/$(SLOT_TOP).def $(SLOT_BLOCK_LEF) scripts/slot_picture.tcl
	@mkdir -p $(@D) $(SLOT_FINAL)/logs
	IMAGE_DEF=$(SLOT_FINAL)/$(SLOT_TOP).def IMAGE_PNG=$@ IMAGE_WIDTH=1600 PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEF=$(SLOT_BLOCK_LEF) \
	    $(VIEWER_RUN) -threads $(THREADS) -gui scripts/slot_picture.tcl > $(SLOT_FINAL)/logs/image.log 2>&1 \
	    || { tail -20 $(SLOT_FINAL)/logs/image.log; exit 1; }

# Sign-off of the slot
# Each slot's configuration names its encoder's whole sign-off run, which
# must have ended first (make signoff runs them in that order).
SLOT_CONFIG := signoff/$(SLOT_NAME).toml
SLOT_SIGNOFF_OUT := $(BUILD)/signoff/$(SLOT_NAME)
SLOT_REPORT.sldc_slot := sldc_enc
SLOT_REPORT.sldc_slot_eco := sldc_enc_eco/run
.PHONY: signoff-slot signoff-slot-eco drc-full-slot drc-full-slot-eco

signoff-slot: slot-gds
	test -f $(BUILD)/signoff/$(SLOT_REPORT.$(SLOT_NAME))/report.json \
	    || { echo "the encoder's own sign-off run has not been made"; exit 1; }
	signoff run $(SLOT_CONFIG) -j $(THREADS) -D build=$(BUILD) --out $(SLOT_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

signoff-slot-eco:
	$(MAKE) --no-print-directory signoff-slot SLOT_NAME=sldc_slot_eco

# The kit's whole DRC deck on each slot's GDS, outside make signoff
drc-full-slot: slot-gds
	signoff run signoff/sldc_slot_drc.toml -j $(THREADS) -D build=$(BUILD) -D slot=$(SLOT_NAME) \
	    -D revision=$(SLOT_REVISION) -D report=$(SLOT_REPORT.$(SLOT_NAME)) --only drc --out $(BUILD)/signoff/drc_full_$(SLOT_NAME)

drc-full-slot-eco:
	$(MAKE) --no-print-directory drc-full-slot SLOT_NAME=sldc_slot_eco

# The ring's utilization and cells by group, on the routed slot
.PHONY: slot-ring
slot-ring: $(SLOT_FINAL)/$(SLOT_TOP).def scripts/slot_ring.py
	@mkdir -p $(SLOT_FINAL)/reports
	$(PYTHON) scripts/slot_ring.py --def $(SLOT_FINAL)/$(SLOT_TOP).def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    | tee $(SLOT_FINAL)/reports/ring.rpt

# Early synthesis for CI: the slot's own logic against a black box of the
# encoder's RTL ports, since the hand-off model needs the routed encoder.
SLOT_EARLY := $(BUILD)/slot/early
.PHONY: slot-synth-early

slot-synth-early: $(SLOT_EARLY)/synth/$(SLOT_TOP).v

$(SLOT_EARLY)/ports.lib: rtl/sldc_enc.sv scripts/port_liberty.py
	$(PYTHON) scripts/port_liberty.py --rtl rtl/sldc_enc.sv --module $(DESIGN) --clocks clk_core clk_buf --output $@

$(SLOT_EARLY)/synth/$(SLOT_TOP).v: $(SLOT_EARLY)/ports.lib $(SLOT_RTL) $(SLOT_SYNTH_SCRIPT) $(SLOT_SDC)
	@mkdir -p $(@D)
	@printf '%s\n' $(SLOT_RTL) > $(@D)/files.txt
	$(SLOT_SYNTH_RUN) $(@D)/run.json $(SLOT_SYNTH_SCRIPT) top=$(SLOT_TOP) platform=$(PLATFORM_DIR) \
	    block_lib=$(SLOT_EARLY)/ports.lib block_lef=none files=$(@D)/files.txt out=$(@D) core_period=7.142 \
	    threads=$(THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@if grep -h "$(SYNTH_LOG_FAILURES)" $(@D)/synth.log; then \
	    echo "synthesis: a constraint failed or matched nothing"; rm -f $@; exit 1; fi
	@grep -h "$(SYNTH_LOG_SUMMARY)" $(@D)/synth.log

# The 145 MHz slot's simulation and flat timing
.PHONY: slot-scan-sim-eco flat-timing-eco
slot-scan-sim-eco flat-timing-eco:
	$(MAKE) --no-print-directory $(patsubst %-eco,%,$@) SLOT_NAME=sldc_slot_eco

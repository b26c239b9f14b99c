# Timing ECO revisions on the routed base layout, and the hand-off views
# ECO_NAME picks the revision: eco (145 MHz) by default, or eco150 (150 MHz).
# Each has its own folder, period, sign-off configuration and views.

ECO_NAME ?= eco
ECO := $(BUILD)/$(ECO_NAME)
TIMING_CASES := func_slow func_fast shift_slow shift_fast
ECO_PERIOD := $(shell sed -n 's/^set eco_periods($(ECO_NAME)) //p' eco/settings.tcl)
ECO_SHARE := $(shell sed -n 's/^set eco_touched_share //p' eco/settings.tcl)
ECO_SCRIPTS := eco/round.tcl eco/settings.tcl $(FLOW_COMMON)
PNR_ENV += ECO_NAME=$(ECO_NAME)
$(if $(ECO_PERIOD),,$(error eco/settings.tcl gives no period for the revision $(ECO_NAME)))

# The base's routed database stays in route/, and build/final holds its DEF,
# netlist and parasitics.
ECO_BASE := $(BUILD)/route/3_detail_route
ECO_DEF := $(ECO)/$(DESIGN)_$(ECO_NAME).def
ECO_GDS := $(ECO)/$(DESIGN)_$(ECO_NAME).gds
ECO_NETLIST := $(ECO)/$(DESIGN)_$(ECO_NAME).v
ECO_SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME)_$(ECO_NAME).toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)_$(ECO_NAME)
COUNT_TOUCHED := $(PYTHON) eco/count_touched.py

# Cells without logic, which each round removes and places anew: the flow's
# fillers, and the decap cells that the route stage's repair leaves.
ECO_PHYSICAL := $(shell sed -n 's/^set filler_cells {\(.*\)}/\1/p' flow/settings.tcl) sg13g2_decap_*

# Rounds and the layout that each starts from
ECO_ROUNDS := round1
ECO_START.round1 := base
ECO_LAST := $(ECO)/$(lastword $(ECO_ROUNDS))

# Database (without its suffix), DEF, netlist, parasitics and timing of a round's start
eco_database = $(if $(filter base,$(1)),$(ECO_BASE),$(ECO)/$(1)/eco)
eco_def = $(if $(filter base,$(1)),$(FINAL_DEF),$(ECO)/$(1)/eco.def)
eco_netlist = $(if $(filter base,$(1)),$(FINAL_NETLIST),$(ECO)/$(1)/eco.v)
eco_parasitics = $(if $(filter base,$(1)),$(FINAL),$(ECO)/$(1))
eco_summaries = $(foreach case,$(TIMING_CASES),$(ECO)/$(1)/timing_$(case).summary)

.PHONY: eco eco-equiv eco-equiv-rtl signoff-eco signoff-eco-run handoff check-eco-count-bad

eco: $(foreach round,$(ECO_ROUNDS),$(ECO)/$(round)/round_report.txt $(ECO)/$(round)/equiv/pass) \
    $(ECO_DEF) $(ECO_GDS) $(ECO_NETLIST)
	@for round in $(ECO_ROUNDS); do cat $(ECO)/$$round/round_report.txt; \
	    echo "equivalence with its start: $$(cat $(ECO)/$$round/equiv/pass)"; echo; done

# Timing of a routed layout in each mode and corner at the ECO's period
# $(call eco_timing,folder,database,parasitics folder)
define eco_timing
$(1)/timing_%.summary: $(2) $(3)/slow.spef eco/timing.tcl eco/settings.tcl $(FLOW_COMMON)
	@mkdir -p $(1)/logs
	MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) LAYOUT_DB=$(2) SPEF_DIR=$(3) SUMMARY=$$@ \
	    $(PNR_ENV) $(PNR_RUN) eco/timing.tcl > $(1)/logs/timing_$$*.log 2>&1 \
	    || { tail -20 $(1)/logs/timing_$$*.log; rm -f $$@; exit 1; }
	$(CHECK_STAGE) --log $(1)/logs/timing_$$*.log --reports $(1) --stage timing || { rm -f $$@; exit 1; }
endef

$(eval $(call eco_timing,$(ECO)/base,$(ECO_BASE).odb,$(FINAL)))

# The base's extraction writes both corners at once
$(FINAL)/fast.spef: $(FINAL)/slow.spef

# One round: repair, route, time, count
# $(call eco_round,round,start)
define eco_round
$(ECO)/$(1)/eco.odb: $(call eco_database,$(2)).odb $(call eco_parasitics,$(2))/slow.spef $(ECO_SCRIPTS)
	@mkdir -p $(ECO)/$(1)/logs
	@echo "eco: $(1) from $(2)"
	ECO_INPUT=$(call eco_database,$(2)).odb ECO_PARASITICS=$(call eco_parasitics,$(2)) ECO_ROUND=$(1) \
	    $(PNR_ENV) $(PNR_RUN) eco/round.tcl \
	    > $(ECO)/$(1)/logs/round.log 2>&1 || { tail -20 $(ECO)/$(1)/logs/round.log; rm -f $$@; exit 1; }
	$(CHECK_STAGE) --log $(ECO)/$(1)/logs/round.log --reports $(ECO)/$(1)/reports --stage 3_detail_route \
	    || { rm -f $$@; exit 1; }

$(ECO)/$(1)/eco.def $(ECO)/$(1)/eco.v $(ECO)/$(1)/touched.txt $(ECO)/$(1)/slow.spef $(ECO)/$(1)/fast.spef: $(ECO)/$(1)/eco.odb

$(eval $(call eco_timing,$(ECO)/$(1),$(ECO)/$(1)/eco.odb,$(ECO)/$(1)))

$(ECO)/$(1)/round_report.txt: $(ECO)/$(1)/eco.odb $(call eco_def,$(2)) eco/count_touched.py \
    $(call eco_summaries,$(2)) $(call eco_summaries,$(1))
	$(COUNT_TOUCHED) --round $(1) --input-def $(call eco_def,$(2)) --output-def $(ECO)/$(1)/eco.def \
	    --touched $(ECO)/$(1)/touched.txt --before $(call eco_summaries,$(2)) --after $(call eco_summaries,$(1)) \
	    --limit $(ECO_SHARE) --fill $(ECO_PHYSICAL) --report $$@.new > /dev/null \
	    || { cat $$@.new 2>/dev/null; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

$(call eco_equivalence,$(1),$(call eco_netlist,$(2)))
endef

include tools/eco_equiv.mk

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(ECO_START.$(round)))))

eco-equiv: $(foreach round,$(ECO_ROUNDS),$(ECO)/$(round)/equiv/pass)

# The ECO revision's netlist against the RTL, by the job of the placed
# netlist's proof, which takes the scan outputs off both sides.
eco-equiv-rtl: $(ECO_NETLIST) $(SYNTH_OUT)
	$(call equiv_prepare,$(ECO)/equiv_rtl,$(ECO_NETLIST),$(RTL_SOURCES))
	@cd "$$(realpath $(ECO)/equiv_rtl)" && status=0 && { $(EQUIV_RUN) > run.log 2>&1 || status=$$?; } \
	    && echo "eco-equiv-rtl: exit $$status" | tee status.txt && tail -3 run.log && test $$status -eq 0

# The ECO revision's layout
$(ECO_DEF): $(ECO_LAST)/eco.odb
	cp $(ECO_LAST)/eco.def $@

$(ECO_NETLIST): $(ECO_LAST)/eco.odb
	cp $(ECO_LAST)/eco.v $@

$(ECO_GDS): $(ECO_DEF) scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $(ECO_DEF) --top $(DESIGN) --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(addprefix --lef ,$(LEF_FILES)) \
	    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(addprefix --gds $(SRAM_DIR)/gds/,$(addsuffix .gds,$(MACROS))) \
	    --output $@ > $(ECO)/merge_gds.log 2>&1 || { cat $(ECO)/merge_gds.log; rm -f $@; exit 1; }
	@cat $(ECO)/merge_gds.log

# A round that touches no cell leaves the base layout as it is, and then the
# ECO revision's DEF and GDS must be the base's, byte for byte. Sign-off's
# frozen check refuses such a pair as the final layout itself, so this
# record is kept for a round of that kind; it fails on a round that touched
# cells, which frozen judges.
.PHONY: eco-unchanged eco-unchanged-bad
eco-unchanged: $(ECO_DEF) $(ECO_GDS) $(FINAL_DEF) $(FINAL_GDS)
	@grep -q '^touched 0 ' $(ECO_LAST)/round_report.txt \
	    || { echo "eco-unchanged: the round touched cells, so sign-off's frozen check applies"; exit 1; }
	cmp $(ECO_DEF) $(FINAL_DEF)
	cmp $(ECO_GDS) $(FINAL_GDS)
	@echo "eco-unchanged: the ECO revision's DEF and GDS are the base's"

# The same comparison against a copy of the base DEF with one component
# moved by one database unit must fail.
eco-unchanged-bad: $(FINAL_DEF)
	@mkdir -p $(ECO)/unchanged_bad
	awk 'done == 0 && match($$0, / PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 10, RLENGTH - 11); \
	    $$0 = substr($$0, 1, RSTART + 9) (x + 1) substr($$0, RSTART + RLENGTH - 1); done = 1 } { print }' \
	    $(FINAL_DEF) > $(ECO)/unchanged_bad/moved.def
	@if cmp $(ECO)/unchanged_bad/moved.def $(FINAL_DEF); then \
	    echo "eco-unchanged-bad: cmp found no difference"; exit 1; fi
	@echo "eco-unchanged-bad: cmp finds the moved component, as it must"

# Sign-off of the ECO revision
# The configuration reads the layout from build/ unless its build variable
# names another folder, which follows BUILD here.
signoff-eco: eco
	@mkdir -p $(ECO_SIGNOFF_OUT)/logs
	@rm -f $(ECO_SIGNOFF_OUT)/summary.new; failed=0; for check in signoff-eco-run eco-equiv eco-equiv-rtl; do \
	    if $(MAKE) --no-print-directory $$check > $(ECO_SIGNOFF_OUT)/logs/$$check.log 2>&1; then result=pass; \
	    else result=FAIL; failed=1; fi; \
	    printf '%-16s %-5s %s\n' $$check $$result $(ECO_SIGNOFF_OUT)/logs/$$check.log >> $(ECO_SIGNOFF_OUT)/summary.new; \
	done; \
	grep -h "^SIGNOFF " $(ECO_SIGNOFF_OUT)/logs/signoff-eco-run.log | tail -1 | sed 's/^/signoff-eco-run: /' \
	    >> $(ECO_SIGNOFF_OUT)/summary.new || true; \
	mv $(ECO_SIGNOFF_OUT)/summary.new $(ECO_SIGNOFF_OUT)/summary.txt; cat $(ECO_SIGNOFF_OUT)/summary.txt; exit $$failed

signoff-eco-run: eco
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --out $(ECO_SIGNOFF_OUT)/run $(SIGNOFF_FLAGS)

# Hand-off views of both revisions
# Each timing model is of the functional mode, written in a session with one
# corner, from a copy of the constraints without set_driving_cell, whose
# driver would otherwise be counted into every arc of the model.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_REVISIONS := base $(ECO_NAME)
HANDOFF_CONSTRAINTS := $(HANDOFF)/constraints_undriven
HANDOFF_VIEWS = $(HANDOFF)/$(1)/$(DESIGN).gds $(HANDOFF)/$(1)/$(DESIGN).lef \
    $(HANDOFF)/$(1)/$(DESIGN).v $(HANDOFF)/$(1)/$(DESIGN)_pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(DESIGN)_$(corner).spef $(HANDOFF)/$(1)/$(DESIGN)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(DESIGN)_$(mode).sdc)

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF)/$(revision)/manifest.txt)
	@for revision in $(HANDOFF_REVISIONS); do echo "$$revision:"; sed 's/^/  /' $(HANDOFF)/$$revision/manifest.txt; done

$(HANDOFF_CONSTRAINTS)/common.sdc: constraints/common.sdc
	@mkdir -p $(@D)
	cp constraints/func.sdc constraints/shift.sdc $(@D)/
	sed '/^set_driving_cell /d' $< > $@
	@test "$$(grep -c '^set_driving_cell ' $<)" -ge 1 || { echo "$< has no set_driving_cell line to take out"; exit 1; }
	@! grep -q set_driving_cell $(HANDOFF_CONSTRAINTS)/*.sdc || { echo "set_driving_cell left in $(@D)"; exit 1; }

# The router's abstract covers the inner part of the edge pins with the
# obstruction of their own wires; the script clears each pin and its spacing.
ABSTRACT_ACCESS := $(PYTHON) scripts/abstract_pin_access.py --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# The check must fail on the raw abstract, whose obstructions reach the pins.
.PHONY: abstract-access-bad
abstract-access-bad: $(HANDOFF)/base/$(DESIGN).lef
	@$(ABSTRACT_ACCESS) --lef $(HANDOFF)/base/logs/$(DESIGN)_raw.lef --check > $(BUILD)/abstract_access_bad.txt \
	    && { cat $(BUILD)/abstract_access_bad.txt; echo "abstract_pin_access passed the raw abstract"; exit 1; } || true
	@tail -1 $(BUILD)/abstract_access_bad.txt
	@grep -q "FAIL an obstruction" $(BUILD)/abstract_access_bad.txt || { echo "no finding on the raw abstract"; exit 1; }
	@echo "abstract_pin_access failed on the raw abstract, as it must"

# The extractions write the nominal parasitics beside both corners.
$(FINAL)/nominal.spef: $(FINAL)/slow.spef
$(ECO_LAST)/nominal.spef: $(ECO_LAST)/eco.odb

# $(call handoff_revision,revision,database,parasitics folder,GDS,func period)
define handoff_revision
$(HANDOFF)/$(1)/$(DESIGN).gds: $(4)
	@mkdir -p $$(@D)
	cp $(4) $$@

$(HANDOFF)/$(1)/$(DESIGN)_typical.spef: $(3)/nominal.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(DESIGN)_%.spef: $(3)/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(DESIGN).lef $(HANDOFF)/$(1)/$(DESIGN).v $(HANDOFF)/$(1)/$(DESIGN)_pg.v &: $(2) eco/views.tcl $(FLOW_COMMON) \
    scripts/abstract_pin_access.py
	@mkdir -p $$(@D)/logs
	VIEW=abstract CORNER=slow LAYOUT_DB=$(2) VIEWS=$$(@D) \
	    $(PNR_ENV) $(PNR_RUN) eco/views.tcl > $$(@D)/logs/abstract.log 2>&1 \
	    || { tail -20 $$(@D)/logs/abstract.log; rm -f $$(@D)/$(DESIGN).lef $$(@D)/$(DESIGN).v $$(@D)/$(DESIGN)_pg.v; exit 1; }
	$(CHECK_STAGE) --log $$(@D)/logs/abstract.log --reports $$(@D) --stage timing \
	    || { rm -f $$(@D)/$(DESIGN).lef $$(@D)/$(DESIGN).v $$(@D)/$(DESIGN)_pg.v; exit 1; }
	$(ABSTRACT_ACCESS) --lef $$(@D)/logs/$(DESIGN)_raw.lef --output $$(@D)/$(DESIGN).lef
	$(ABSTRACT_ACCESS) --lef $$(@D)/$(DESIGN).lef --check || { rm -f $$(@D)/$(DESIGN).lef; exit 1; }

$(HANDOFF)/$(1)/$(DESIGN)_%.sdc: $(2) $(3)/slow.spef eco/views.tcl $(FLOW_COMMON)
	@mkdir -p $$(@D)/logs
	VIEW=constraints MODE=$$* CORNER=slow PERIOD=$(5) LAYOUT_DB=$(2) SPEF_DIR=$(3) VIEWS=$$(@D) CONSTRAINTS=constraints \
	    $(PNR_ENV) $(PNR_RUN) eco/views.tcl > $$(@D)/logs/constraints_$$*.log 2>&1 \
	    || { tail -20 $$(@D)/logs/constraints_$$*.log; rm -f $$@; exit 1; }
	$(CHECK_STAGE) --log $$(@D)/logs/constraints_$$*.log --reports $$(@D) --stage timing || { rm -f $$@; exit 1; }

# Each model session also writes the block's own port slacks, which the
# read-back check compares with the model's.
$(HANDOFF)/$(1)/$(DESIGN)_%.lib $(HANDOFF)/$(1)/reports/ports_%.rpt &: $(2) $(3)/slow.spef $(3)/nominal.spef \
    $(HANDOFF_CONSTRAINTS)/common.sdc eco/views.tcl handoff/port_slacks.tcl $(FLOW_COMMON)
	@mkdir -p $$(@D)/logs
	VIEW=model MODE=func CORNER=$$* PERIOD=$(5) LAYOUT_DB=$(2) SPEF_DIR=$(3) VIEWS=$(HANDOFF)/$(1) \
	    CONSTRAINTS=$(HANDOFF_CONSTRAINTS) \
	    $(PNR_ENV) $(PNR_RUN) eco/views.tcl > $(HANDOFF)/$(1)/logs/model_$$*.log 2>&1 \
	    || { tail -20 $(HANDOFF)/$(1)/logs/model_$$*.log; rm -f $(HANDOFF)/$(1)/$(DESIGN)_$$*.lib; exit 1; }
	$(CHECK_STAGE) --log $(HANDOFF)/$(1)/logs/model_$$*.log --reports $(HANDOFF)/$(1) --stage timing \
	    || { rm -f $(HANDOFF)/$(1)/$(DESIGN)_$$*.lib; exit 1; }
	@grep -q "^end ports" $(HANDOFF)/$(1)/reports/ports_$$*.rpt \
	    || { echo "$(HANDOFF)/$(1)/reports/ports_$$*.rpt is cut short"; rm -f $(HANDOFF)/$(1)/$(DESIGN)_$$*.lib; exit 1; }

# Clock arrivals at the reference registers with the clock ports driven, for
# a top that balances its own registers against them
$(HANDOFF)/$(1)/reports/clocks_%.rpt: $(2) $(3)/slow.spef $(3)/nominal.spef eco/views.tcl $(FLOW_COMMON) \
    $(HANDOFF)/$(1)/$(DESIGN)_func.sdc
	@mkdir -p $(HANDOFF)/$(1)/logs
	VIEW=clocks MODE=func CORNER=$$* PERIOD=$(5) LAYOUT_DB=$(2) SPEF_DIR=$(3) VIEWS=$(HANDOFF)/$(1) CONSTRAINTS=constraints \
	    $(PNR_ENV) $(PNR_RUN) eco/views.tcl > $(HANDOFF)/$(1)/logs/clocks_$$*.log 2>&1 \
	    || { tail -20 $(HANDOFF)/$(1)/logs/clocks_$$*.log; rm -f $$@; exit 1; }
	$(CHECK_STAGE) --log $(HANDOFF)/$(1)/logs/clocks_$$*.log --reports $(HANDOFF)/$(1) --stage timing || { rm -f $$@; exit 1; }
	@grep -q "^end clocks" $$@ || { echo "$$@ is cut short"; rm -f $$@; exit 1; }

# Manifest of the views: checksum, size in bytes and name of each file
$(HANDOFF)/$(1)/manifest.txt: $(call HANDOFF_VIEWS,$(1))
	@cd $$(@D) && for file in $$(notdir $$^); do \
	    printf '%s %12d %s\n' "$$$$(sha256sum $$$$file | cut -d' ' -f1)" "$$$$(stat -c %s $$$$file)" $$$$file; \
	done > manifest.new && mv manifest.new manifest.txt
endef

# An empty period leaves the base revision at the period of its SDC.
$(eval $(call handoff_revision,base,$(ECO_BASE).odb,$(FINAL),$(FINAL_GDS),))
$(eval $(call handoff_revision,$(ECO_NAME),$(ECO_LAST)/eco.odb,$(ECO_LAST),$(ECO_GDS),$(ECO_PERIOD)))

# Read-back of the views
# Each timing model stands in a small top in a timing session of the open
# tools, and its port slacks are held to the block's own at each corner.
TIMER_RUN := sta -exit -no_splash
CHECK_VIEWS := $(PYTHON) scripts/check_views.py --rtl rtl/sldc_enc.sv $(addprefix --settings ,$(SETTINGS_FILES)) \
    --corners $(HANDOFF_CORNERS) --constant m_axis_tkeep
BASE_PERIOD := $(shell sed -n 's/.*{ set core_period \([0-9.]*\) }$$/\1/p' constraints/func.sdc)
READ_BACK := handoff/read_back.tcl handoff/sldc_top.v handoff/sldc_top.sdc handoff/port_slacks.tcl

.PHONY: check-views check-views-bad

check-views: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF)/$(revision)/check_views.txt)

.SECONDARY: $(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF)/$(revision)/reports/ports_$(corner).rpt))

# $(call read_back,model,block ports,period,output)
define read_back
	@mkdir -p $(dir $(4))
	LIBERTY=$(1) BLOCK_PORTS=$(2) PERIOD=$(3) TOP_PORTS=$(4).new $(TIMER_RUN) handoff/read_back.tcl > $(4).log 2>&1 \
	    || { tail -20 $(4).log; rm -f $(4).new; exit 1; }
	@! grep -E "^(Warning|Error)" $(4).log || { rm -f $(4).new; exit 1; }
	@grep -q "^end ports" $(4).new || { echo "$(4).new is cut short"; exit 1; }
	mv $(4).new $(4)
endef

# $(call view_check,revision,period)
define view_check
$(HANDOFF)/$(1)/readback/ports_%.rpt: $(HANDOFF)/$(1)/$(DESIGN)_%.lib $(HANDOFF)/$(1)/reports/ports_%.rpt $(READ_BACK)
	$$(call read_back,$$<,$(HANDOFF)/$(1)/reports/ports_$$*.rpt,$(2),$$@)

$(HANDOFF)/$(1)/check_views.txt: $(HANDOFF)/$(1)/manifest.txt \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/readback/ports_$(corner).rpt) scripts/check_views.py
	$(CHECK_VIEWS) --views $(HANDOFF)/$(1) > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

$(eval $(call view_check,base,$(BASE_PERIOD)))
$(eval $(call view_check,$(ECO_NAME),$(ECO_PERIOD)))

# The check must fail on views spoilt from the ECO revision's, with each
# finding that the case lists: a pin renamed and one moved to another layer
# in the LEF, a pin direction flipped in the slow model, the slow model
# handed off as the fast one, and m_axis_tlast, which has paths, taken for a
# constant.
VIEWS_BAD := $(BUILD)/check_views_bad
VIEWS_BAD_CASE := tests/cases/views_bad

check-views-bad: $(HANDOFF)/eco/manifest.txt $(HANDOFF)/eco/check_views.txt $(READ_BACK)
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/reports $(VIEWS_BAD)/readback
	@cd $(HANDOFF)/eco && for file in manifest.txt *.gds *.v *.spef *.sdc $(DESIGN)_typical.lib; do \
	    ln -s $$(realpath $$file) $(abspath $(VIEWS_BAD))/$$file; done
	@cp $(HANDOFF)/eco/reports/ports_*.rpt $(VIEWS_BAD)/reports/
	@sed -e 's/^  PIN pt_in_valid$$/  PIN pt_in_valx/' -e 's/^  END pt_in_valid$$/  END pt_in_valx/' \
	    -e '/^  PIN s_axis_tvalid$$/,/^  END s_axis_tvalid$$/s/^      LAYER Metal[24] ;$$/      LAYER Metal3 ;/' \
	    $(HANDOFF)/eco/$(DESIGN).lef > $(VIEWS_BAD)/$(DESIGN).lef
	@sed '/pin("m_axis_tready")/{n;s/direction : input;/direction : output;/}' \
	    $(HANDOFF)/eco/$(DESIGN)_slow.lib > $(VIEWS_BAD)/$(DESIGN)_slow.lib
	@cp $(HANDOFF)/eco/$(DESIGN)_slow.lib $(VIEWS_BAD)/$(DESIGN)_fast.lib
	@cmp -s $(VIEWS_BAD)/$(DESIGN).lef $(HANDOFF)/eco/$(DESIGN).lef && { echo "the LEF was not spoilt"; exit 1; } || true
	@cmp -s $(VIEWS_BAD)/$(DESIGN)_slow.lib $(HANDOFF)/eco/$(DESIGN)_slow.lib && { echo "the model was not spoilt"; exit 1; } || true
	@for corner in $(HANDOFF_CORNERS); do \
	    LIBERTY=$(VIEWS_BAD)/$(DESIGN)_$$corner.lib BLOCK_PORTS=$(VIEWS_BAD)/reports/ports_$$corner.rpt PERIOD=$(ECO_PERIOD) \
	    TOP_PORTS=$(VIEWS_BAD)/readback/ports_$$corner.rpt $(TIMER_RUN) handoff/read_back.tcl \
	    > $(VIEWS_BAD)/readback_$$corner.log 2>&1 || true; done
	@$(CHECK_VIEWS) --constant m_axis_tlast --views $(VIEWS_BAD) > $(BUILD)/check_views_bad.txt \
	    && { cat $(BUILD)/check_views_bad.txt; echo "check_views passed the bad views"; exit 1; } || true
	@cat $(BUILD)/check_views_bad.txt
	@while read -r line; do grep -qF "FAIL $$line" $(BUILD)/check_views_bad.txt \
	    || { echo "missing finding: $$line"; exit 1; }; done < $(VIEWS_BAD_CASE)/expected.txt
	@echo "check_views failed on the bad views with every expected finding"

# The share check must fail on the bad case, with each finding that it lists.
ECO_COUNT_CASE := eco/cases/too_many

check-eco-count-bad:
	@mkdir -p $(BUILD)
	@$(COUNT_TOUCHED) --round bad --input-def $(ECO_COUNT_CASE)/input.def --output-def $(ECO_COUNT_CASE)/output.def \
	    --touched $(ECO_COUNT_CASE)/touched.txt --before $(ECO_COUNT_CASE)/before.summary \
	    --after $(ECO_COUNT_CASE)/after.summary --limit $(ECO_SHARE) --report $(BUILD)/check_eco_count_bad.txt > /dev/null \
	    && { cat $(BUILD)/check_eco_count_bad.txt; echo "count_touched passed the bad case"; exit 1; } || true
	@cat $(BUILD)/check_eco_count_bad.txt
	@while read -r line; do grep -qF "FAIL $$line" $(BUILD)/check_eco_count_bad.txt \
	    || { echo "missing finding: $$line"; exit 1; }; done < $(ECO_COUNT_CASE)/expected.txt
	@echo "count_touched failed on the bad case with every expected finding"

# The 150 MHz revision
# Each target runs the target it names for ECO_NAME=eco150, in its own folder.
ECO150_TARGET.eco150 := eco
ECO150_TARGET.signoff-eco150 := signoff-eco
ECO150_TARGET.handoff-eco150 := handoff
ECO150_TARGET.check-views-eco150 := check-views
ECO150_TARGET.spares-eco150 := spares-eco
ECO150_TARGET.power-modes-eco150 := power-modes REVISION=eco150
ECO150_TARGETS := eco150 signoff-eco150 handoff-eco150 check-views-eco150 spares-eco150 power-modes-eco150

.PHONY: $(ECO150_TARGETS) eco-same

$(ECO150_TARGETS):
	$(MAKE) --no-print-directory $(ECO150_TARGET.$@) ECO_NAME=eco150

# The base meets 145 MHz as laid out, so both revisions take the layout of
# one round at 6.666 ns (eco/settings.tcl), each from its own run. Their DEF
# and GDS must be the same bytes.
eco-same:
	$(MAKE) --no-print-directory eco ECO_NAME=eco
	$(MAKE) --no-print-directory eco ECO_NAME=eco150
	$(MAKE) --no-print-directory $(BUILD)/eco/$(DESIGN)_eco.gds ECO_NAME=eco
	$(MAKE) --no-print-directory $(BUILD)/eco150/$(DESIGN)_eco150.gds ECO_NAME=eco150
	cmp $(BUILD)/eco/$(DESIGN)_eco.def $(BUILD)/eco150/$(DESIGN)_eco150.def
	cmp $(BUILD)/eco/$(DESIGN)_eco.gds $(BUILD)/eco150/$(DESIGN)_eco150.gds
	@echo "eco-same: the 145 MHz and 150 MHz revisions have the same DEF and GDS"

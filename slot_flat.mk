# Flat timing of the slot through the encoder, against the slot's timing with the encoder's model

# SLOT_NAME picks the slot's configuration: sldc_slot holds the base
# revision of the encoder, sldc_slot_eco its 145 MHz revision.
SLOT_NAME ?= sldc_slot
FLAT_REVISION.sldc_slot := base
FLAT_REVISION.sldc_slot_eco := eco
FLAT_PERIOD.sldc_slot := $(shell sed -n 's/.*{ set core_period \([0-9.]*\) }$$/\1/p' constraints/func.sdc)
FLAT_PERIOD.sldc_slot_eco := $(shell sed -n 's/^set eco_periods(eco) //p' eco/settings.tcl)
FLAT_REVISION := $(FLAT_REVISION.$(SLOT_NAME))
FLAT_PERIOD := $(FLAT_PERIOD.$(SLOT_NAME))
$(if $(FLAT_REVISION),,$(error SLOT_NAME $(SLOT_NAME) is not sldc_slot or sldc_slot_eco))
$(if $(FLAT_PERIOD),,$(error no core period for $(SLOT_NAME)))

# Defaults for a run of this file alone
BUILD ?= build
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
TIMER_RUN ?= sta -exit -no_splash
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

FLAT_PARENT := $(BUILD)/slot/$(SLOT_NAME)/final
FLAT_VIEWS := $(BUILD)/handoff/$(FLAT_REVISION)
FLAT := $(BUILD)/slot/$(SLOT_NAME)/flat
FLAT_CORNERS := slow typical fast
FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(FLAT)/flat_$(mode)_$(corner).rpt)) \
    $(foreach corner,$(FLAT_CORNERS),$(FLAT)/model_func_$(corner).rpt)
FLAT_EXTRACTION.slow := slow
FLAT_EXTRACTION.typical := nominal
FLAT_EXTRACTION.fast := fast
FLAT_SDC := constraints/slot/func.sdc constraints/slot/shift.sdc constraints/slot/common.sdc
FLAT_TABLES := $(PYTHON) scripts/flat_timing.py

.PHONY: flat-timing flat-timing-bad

flat-timing: $(FLAT)/summary.txt
	@cat $(FLAT)/summary.txt

# One session of the timer for a view, mode and corner
# $(call flat_session,folder,view,mode,corner,parent folder,views folder)
define flat_session
$(1)/$(2)_$(3)_$(4).rpt: $(5)/sldc_slot.v $(5)/$(FLAT_EXTRACTION.$(4)).spef $(6)/manifest.txt \
    scripts/flat_timing.tcl $(FLAT_SDC)
	@mkdir -p $(1)/logs
	FLAT_VIEW=$(2) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_TOP=sldc_slot FLAT_INSTANCE=u_enc \
	    FLAT_PARENT_NETLIST=$(5)/sldc_slot.v FLAT_PARENT_DIR=$(5) FLAT_BLOCK_VIEWS=$(6) \
	    FLAT_CORE_PERIOD=$(FLAT_PERIOD) FLAT_CONSTRAINTS=constraints/slot \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FLAT_REPORT=$$@.new \
	    $(TIMER_RUN) scripts/flat_timing.tcl > $(1)/logs/$(2)_$(3)_$(4).log 2>&1 \
	    || { tail -20 $(1)/logs/$(2)_$(3)_$(4).log; mv -f $$@.new $(1)/$(2)_$(3)_$(4).failed; exit 1; }
	@grep -q "^end report" $$@.new || { echo "$$@.new is cut short"; exit 1; }
	@mv $$@.new $$@
endef

$(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),\
    $(eval $(call flat_session,$(FLAT),flat,$(mode),$(corner),$(FLAT_PARENT),$(FLAT_VIEWS)))))
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(FLAT),model,func,$(corner),$(FLAT_PARENT),$(FLAT_VIEWS))))

$(FLAT)/summary.txt: $(FLAT_REPORTS) scripts/flat_timing.py
	$(FLAT_TABLES) --reports $(FLAT) --run slot/$(SLOT_NAME)/flat --views $(FLAT_VIEWS) --name $(SLOT_NAME) --core-period $(FLAT_PERIOD) \
	    --tables $(FLAT)/tables.rst --summary $@.new || { mv -f $@.new $(FLAT)/summary.failed; exit 1; }
	@mv $@.new $@

# Bad cases
# Each must fail, at the step and with the finding that it names: the
# encoder's parasitics with one net renamed, the other revision's parasitics
# beside this revision's netlist, and a reference pin of the hand-off
# constraints that is not in the netlist. Each session is of the functional
# mode at the slow corner, and its views are this revision's, linked, with
# one file replaced.
FLAT_BAD := $(BUILD)/slot/$(SLOT_NAME)/flat_bad
FLAT_BAD_CASE := tests/cases/flat_timing_bad
FLAT_BAD_OTHER.base := eco
FLAT_BAD_OTHER.eco := base
FLAT_BAD_RUN = FLAT_VIEW=flat FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP=sldc_slot FLAT_INSTANCE=u_enc \
    FLAT_PARENT_NETLIST=$(FLAT_PARENT)/sldc_slot.v FLAT_PARENT_DIR=$(FLAT_PARENT) FLAT_BLOCK_VIEWS=$(FLAT_BAD)/$(1)/views \
    FLAT_CORE_PERIOD=$(FLAT_PERIOD) FLAT_CONSTRAINTS=constraints/slot \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FLAT_REPORT=$(FLAT_BAD)/$(1)/flat_func_slow.rpt \
    $(TIMER_RUN) scripts/flat_timing.tcl > $(FLAT_BAD)/$(1)/session.log 2>&1

# $(call flat_bad_views,case): this revision's views, linked
define flat_bad_views
	@rm -rf $(FLAT_BAD)/$(1) && mkdir -p $(FLAT_BAD)/$(1)/views/reports
	@cd $(FLAT_VIEWS) && for file in manifest.txt sldc_enc.v sldc_enc_*.spef sldc_enc_*.lib sldc_enc_func.sdc reports/ports_slow.rpt; do \
	    ln -s $$(realpath $$file) $(abspath $(FLAT_BAD))/$(1)/views/$$file; done
endef

# $(call flat_bad_expect,case,file): the case's expected finding is in the file
define flat_bad_expect
	@grep -qF -f $(FLAT_BAD_CASE)/$(1).txt $(2) \
	    || { cat $(2); echo "flat timing failed on $(1) without the finding of $(FLAT_BAD_CASE)/$(1).txt"; exit 1; }
	@echo "flat timing failed on $(1): $$(grep -F -f $(FLAT_BAD_CASE)/$(1).txt $(2) | head -1)"
endef

flat-timing-bad: $(FLAT_REPORTS) scripts/flat_timing.py $(BUILD)/handoff/$(FLAT_BAD_OTHER.$(FLAT_REVISION))/sldc_enc_slow.spef \
    $(BUILD)/handoff/$(FLAT_BAD_OTHER.$(FLAT_REVISION))/manifest.txt
	$(call flat_bad_views,renamed_net)
	@rm $(FLAT_BAD)/renamed_net/views/sldc_enc_slow.spef
	@awk '!done && /^\*[0-9]+ / { print $$0 "_renamed"; done = 1; next } { print }' $(FLAT_VIEWS)/sldc_enc_slow.spef \
	    > $(FLAT_BAD)/renamed_net/views/sldc_enc_slow.spef
	@if $(call FLAT_BAD_RUN,renamed_net); then echo "flat timing passed a renamed net"; exit 1; fi
	$(call flat_bad_expect,renamed_net,$(FLAT_BAD)/renamed_net/session.log)

	$(call flat_bad_views,other_revision)
	@rm $(FLAT_BAD)/other_revision/views/sldc_enc_slow.spef
	@ln -s $$(realpath $(BUILD)/handoff/$(FLAT_BAD_OTHER.$(FLAT_REVISION))/sldc_enc_slow.spef) \
	    $(FLAT_BAD)/other_revision/views/sldc_enc_slow.spef
	@$(call FLAT_BAD_RUN,other_revision) || { tail -5 $(FLAT_BAD)/other_revision/session.log; \
	    echo "the session failed before the tables could judge it"; exit 1; }
	@for file in $(filter-out $(FLAT)/flat_func_slow.rpt,$(FLAT_REPORTS)); do \
	    ln -s $$(realpath $$file) $(FLAT_BAD)/other_revision/$$(basename $$file); done
	@if $(FLAT_TABLES) --reports $(FLAT_BAD)/other_revision --views $(FLAT_BAD)/other_revision/views \
	    --name $(SLOT_NAME) --core-period $(FLAT_PERIOD) --tables $(FLAT_BAD)/other_revision/tables.rst \
	    --summary $(FLAT_BAD)/other_revision/summary.txt > $(FLAT_BAD)/other_revision/tables.log 2>&1; then \
	    echo "the tables passed the other revision's parasitics"; exit 1; fi
	$(call flat_bad_expect,other_revision,$(FLAT_BAD)/other_revision/tables.log)

	$(call flat_bad_views,reference_pin)
	@rm $(FLAT_BAD)/reference_pin/views/sldc_enc_func.sdc
	@sed 's/-reference_pin \[get_pins {\([^}]*\)}\]/-reference_pin [get_pins {\1_absent}]/' \
	    $(FLAT_VIEWS)/sldc_enc_func.sdc > $(FLAT_BAD)/reference_pin/views/sldc_enc_func.sdc
	@if $(call FLAT_BAD_RUN,reference_pin); then echo "flat timing passed a missing reference pin"; exit 1; fi
	$(call flat_bad_expect,reference_pin,$(FLAT_BAD)/reference_pin/session.log)
	@echo "flat timing failed on every bad case"

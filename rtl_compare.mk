# RTL against the RTL of earlier releases, cycle by cycle at every output port

# An earlier release's RTL is restored from the working tree's by the patches
# in tests/rtl_compare/, each checked against its checksums, so no git history
# is needed. Both versions get a module suffix (_old, _new) and run side by
# side in tb/rtl_compare_tb.sv with the same inputs.
RTL_COMPARE := $(CHECKS)/rtl_compare
RTL_COMPARE_DATA := tests/rtl_compare
RTL_COMPARE_BENCH := tb/rtl_compare_tb.sv
RTL_COMPARE_PASS := COMPARE PASS
rtl_compare_space := $() $()
RTL_COMPARE_CASES := $(subst $(rtl_compare_space),:,$(sort $(basename $(basename $(notdir $(wildcard tests/cases/*.in.hex))))))
RTL_COMPARE_SEEDS ?= 1 2 3
RTL_COMPARE_CYCLES ?= 100000
RTL_RESTORE := $(PYTHON) scripts/rtl_release_restore.py
RELEASE_1.4 := $(RTL_COMPARE_DATA)/release_1.4
RELEASE_1.3 := $(RELEASE_1.4) $(RTL_COMPARE_DATA)/release_1.3

# $(call rtl_compare_restore,folder,suffix,releases,change): no release is the working tree
rtl_compare_restore = $(RTL_RESTORE) --out $(1) --suffix $(2) $(if $(3),$(addprefix --release ,$(3)),--files $(RTL_SOURCES)) \
    $(if $(4),--change $(4))

# $(call rtl_compare_run,output,old folder,new folder,old name,new name,plusargs,verdict)
rtl_compare_run = $(RUN_BENCH) --top rtl_compare_tb --out $(1) --plusarg +old=$(4) --plusarg +new=$(5) \
    $(addprefix --plusarg ,$(6)) $(7) $(MODEL_FILES) $$(cat $(2)/files.f) $$(cat $(3)/files.f) $(RTL_COMPARE_BENCH)

# $(call rtl_compare_all,output,old name,new name): the cases at full rate and
# with back-pressure, then the random seeds; every run goes, and any failure fails
define rtl_compare_all
	@status=0; \
	$(call rtl_compare_run,$(1)/cases,$(1)/old,$(1)/new,$(2),$(3),+mode=cases +cases=$(RTL_COMPARE_CASES) +stall=0,--pass '$(RTL_COMPARE_PASS)') \
	    || status=1; \
	$(call rtl_compare_run,$(1)/cases_stall,$(1)/old,$(1)/new,$(2),$(3),+mode=cases +cases=$(RTL_COMPARE_CASES) +stall=1 +seed=2,--pass '$(RTL_COMPARE_PASS)') \
	    || status=1; \
	for seed in $(RTL_COMPARE_SEEDS); do \
	    $(call rtl_compare_run,$(1)/seed_$$seed,$(1)/old,$(1)/new,$(2),$(3),+mode=random +seed=$$seed +cycles=$(RTL_COMPARE_CYCLES),--pass '$(RTL_COMPARE_PASS)') \
	        || status=1; \
	done; \
	grep -h '^rtl_compare: .* edges compared' $(1)/*/sim.log; \
	exit $$status
endef

.PHONY: rtl-compare-1.3 rtl-compare-bad rtl-compare-patches

# Release 1.4 against release 1.3, whose RTL differs by the three changes for 150 MHz
rtl-compare-1.3:
	$(call rtl_compare_restore,$(RTL_COMPARE)_1.3/old,_old,$(RELEASE_1.3))
	$(call rtl_compare_restore,$(RTL_COMPARE)_1.3/new,_new,$(RELEASE_1.4))
	$(call rtl_compare_all,$(RTL_COMPARE)_1.3,1.3,1.4)

# Release 1.4 with one output changed, against release 1.4: the cases at full
# rate must stop on that port
RTL_COMPARE_BAD := tests/cases/rtl_compare_bad/tuser_on_zero_end.patch
RTL_COMPARE_BAD_FINDING := rtl_compare: m_axis_tuser differs
RTL_COMPARE_BAD_RUN := +mode=cases +cases=$(RTL_COMPARE_CASES) +stall=0

rtl-compare-bad:
	$(call rtl_compare_restore,$(RTL_COMPARE)_bad/old,_old,$(RELEASE_1.4),$(RTL_COMPARE_BAD))
	$(call rtl_compare_restore,$(RTL_COMPARE)_bad/new,_new,$(RELEASE_1.4))
	$(call rtl_compare_run,$(RTL_COMPARE)_bad/cases,$(RTL_COMPARE)_bad/old,$(RTL_COMPARE)_bad/new,1.4,1.4,$(RTL_COMPARE_BAD_RUN),--expect-fail '$(RTL_COMPARE_BAD_FINDING)')

# Patches and checksums from the commits of the releases, in a clone with history
rtl-compare-patches:
	$(PYTHON) scripts/rtl_release_patch.py

# Equivalence of the placed netlist, scan shift and four-state reset simulations

include tools/checks.mk

CHECKS := $(BUILD)/checks
CHAIN_REPORT := $(BUILD)/place/reports/2_scan_chains.rpt
PLACED_NETLIST := $(CHECKS)/netlist/placed.v
NETLIST_EDIT := $(PYTHON) scripts/netlist_edit.py
RUN_BENCH := $(PYTHON) scripts/run_bench.py --command '$(SIM_BENCH)'

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(SRAM_DIR)/verilog
MODEL_FILES := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

.PHONY: equiv equiv-placed equiv-rtl equiv-routed-rtl equiv-pad equiv-pad-rtl equiv-pad-release equiv-frozen-rtl equiv-frozen-rtl-bad equiv-bad scan-sim scan-sim-bad xsim xsim-bad latency-bad

# Netlist of the placed layout
$(PLACED_NETLIST): $(BUILD)/place/3_detail.odb flow/netlist.tcl
	@mkdir -p $(@D)
	STAGE_DB=$< NETLIST_OUT=$@ THREADS=$(CHECK_THREADS) $(PNR_RUN) flow/netlist.tcl > $(@D)/placed.log 2>&1 \
	    || { tail -20 $(@D)/placed.log; rm -f $@; exit 1; }

# Equivalence
# The placed netlist is proved against the synthesized one, register by
# register, and against the RTL. The checker refuses a path through a symbolic
# link and inputs in its working folder, so each job runs in the real path of
# its folder, with its inputs in in/ below it. Only exit 0 passes; no answer
# within the budget is a failure.
EQUIV_HINTS = $(realpath $(BUILD)/synth/stages)

# $(call equiv_prepare,folder,netlist,RTL sources,more outputs left out): the job against an RTL
define equiv_prepare
	@test -n "$(strip $(3))" || { echo "equiv: no RTL sources given for $(1)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/in
	@test -d "$(EQUIV_HINTS)" || { echo "equiv: $(BUILD)/synth/stages is missing"; exit 1; }
	$(call equiv_reference,$(1)/in/reference.v,$(1)/in/reference.findings,$(3),$(4)) > $(1)/reference.log 2>&1 \
	    || { tail -20 $(1)/reference.log; exit 1; }
	$(NETLIST_EDIT) remove-port --port $(EQUIV_SCAN_PORT) $(2) $(1)/in/netlist.v
	$(foreach port,$(4),$(NETLIST_EDIT) remove-port --port $(port) $(1)/in/netlist.v $(1)/in/netlist.v
	)$(call equiv_job,$(EQUIV_HINTS),$(1)/job.yaml)
endef

# $(call equiv_layout_prepare,folder,netlist): the job against the synthesized netlist
define equiv_layout_prepare
	@rm -rf $(1) && mkdir -p $(1)/in
	$(NETLIST_EDIT) remove-port --port $(EQUIV_SCAN_PORT) $(SYNTH_OUT) $(1)/in/reference.v
	$(NETLIST_EDIT) remove-port --port $(EQUIV_SCAN_PORT) $(2) $(1)/in/netlist.v
	$(call equiv_layout_job,$(1)/job.yaml)
endef

# $(call equiv_job_run,folder,name): runs the job and leaves its exit and seconds in status.txt
define equiv_job_run
	@cd "$$(realpath $(1))" && start=$$(date +%s) && status=0 && { $(EQUIV_RUN) > run.log 2>&1 || status=$$?; } \
	    && echo "$$status $$(( $$(date +%s) - start ))" > status.txt \
	    && echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s" && { grep -h "$(EQUIV_VERDICT)" run.log | tail -1 || true; }
endef

# $(call equiv_verdict,folder..,wanted exit): fails unless every job ended with that exit
equiv_verdict = @for folder in $(1); do read status seconds < $$folder/status.txt; \
    test "$$status" = "$(2)" || { echo "equiv: $$folder ended with exit $$status, not $(2)"; exit 1; }; done

equiv: equiv-placed equiv-rtl equiv-routed-rtl equiv-pad

equiv-placed: $(PLACED_NETLIST) $(SYNTH_OUT)
	$(call equiv_layout_prepare,$(CHECKS)/equiv/layout,$(PLACED_NETLIST))
	$(call equiv_job_run,$(CHECKS)/equiv/layout,equiv: placed against synthesized)
	$(call equiv_verdict,$(CHECKS)/equiv/layout,0)

# The netlist has to agree with the RTL whatever value an unknown of the RTL
# takes. The placed and the routed netlist are of the release 1.0 RTL, which
# the base layout is built from. The proof takes seconds, so CI runs it.
equiv-rtl: $(PLACED_NETLIST) $(SYNTH_OUT) $(BASE_RTL_SOURCES)
	$(call equiv_prepare,$(CHECKS)/equiv/rtl,$(PLACED_NETLIST),$(BASE_RTL_SOURCES))
	$(call equiv_job_run,$(CHECKS)/equiv/rtl,equiv: placed against release 1.0 RTL)
	$(call equiv_verdict,$(CHECKS)/equiv/rtl,0)

equiv-routed-rtl: $(FINAL_NETLIST) $(SYNTH_OUT) $(BASE_RTL_SOURCES)
	$(call equiv_prepare,$(CHECKS)/equiv/routed_rtl,$(FINAL_NETLIST),$(BASE_RTL_SOURCES))
	$(call equiv_job_run,$(CHECKS)/equiv/routed_rtl,equiv: routed against release 1.0 RTL)
	$(call equiv_verdict,$(CHECKS)/equiv/routed_rtl,0)

# The record pad ECO's netlist against the RTL of rtl/, and against the
# release 1.0 RTL: equal with m_axis_tkeep left out of both sides, and
# different with it.
equiv-pad: equiv-pad-rtl equiv-pad-release

equiv-pad-rtl: $(PAD_NETLIST) $(SYNTH_OUT) $(RTL_SOURCES)
	$(call equiv_prepare,$(CHECKS)/equiv/pad_rtl,$(PAD_NETLIST),$(RTL_SOURCES))
	$(call equiv_job_run,$(CHECKS)/equiv/pad_rtl,equiv: record pad ECO against RTL)
	$(call equiv_verdict,$(CHECKS)/equiv/pad_rtl,0)

equiv-pad-release: $(PAD_NETLIST) $(SYNTH_OUT) $(BASE_RTL_SOURCES)
	$(call equiv_prepare,$(CHECKS)/equiv/pad_release,$(PAD_NETLIST),$(BASE_RTL_SOURCES),m_axis_tkeep)
	$(call equiv_prepare,$(CHECKS)/equiv/pad_release_keep,$(PAD_NETLIST),$(BASE_RTL_SOURCES))
	$(call equiv_job_run,$(CHECKS)/equiv/pad_release,equiv: record pad ECO against release 1.0 RTL without m_axis_tkeep)
	$(call equiv_job_run,$(CHECKS)/equiv/pad_release_keep,equiv: record pad ECO against release 1.0 RTL)
	$(call equiv_verdict,$(CHECKS)/equiv/pad_release,0)
	$(call equiv_verdict,$(CHECKS)/equiv/pad_release_keep,$(EQUIV_NOT_EQUIVALENT))
	@echo "equiv-pad-release: the ECO netlist differs from the release 1.0 RTL at m_axis_tkeep alone"

# The RTL at netlist freeze (the RTL of the layout of 64ca617), before the
# reads past an array's end were given defined values (runs/equiv_rtl.rst),
# read from the repository's history; a clone without it fails here.
# The placed netlist must do what that RTL allows, wherever it gives x.
FROZEN_RTL_COMMIT := 282a595
FROZEN_RTL := $(CHECKS)/frozen_rtl

# $(call equiv_frozen,folder,netlist,name,wanted exit)
define equiv_frozen
	@rm -rf $(FROZEN_RTL) $(1) && mkdir -p $(FROZEN_RTL) $(1)/in
	@git cat-file -e $(FROZEN_RTL_COMMIT)^{commit} 2>/dev/null \
	    || { echo "$(3): commit $(FROZEN_RTL_COMMIT) is not in this clone's history"; exit 1; }
	git archive $(FROZEN_RTL_COMMIT) rtl | tar -x -C $(FROZEN_RTL)
	@test -d "$(EQUIV_HINTS)" || { echo "$(3): $(BUILD)/synth/stages is missing"; exit 1; }
	$(call equiv_reference,$(1)/in/reference.v,$(1)/in/reference.findings,$(addprefix $(FROZEN_RTL)/,$(RTL_SOURCES))) \
	    > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	$(NETLIST_EDIT) remove-port --port $(EQUIV_SCAN_PORT) $(2) $(1)/in/netlist.v
	$(call equiv_frozen_job,$(EQUIV_HINTS),$(1)/job.yaml)
	$(call equiv_job_run,$(1),$(3))
	$(call equiv_verdict,$(1),$(4))
endef

equiv-frozen-rtl: $(PLACED_NETLIST) $(SYNTH_OUT)
	$(call equiv_frozen,$(CHECKS)/equiv/frozen_rtl,$(PLACED_NETLIST),equiv: placed against frozen RTL,0)

# The same proof on the placed netlist with one gate changed, which it must
# find not equivalent.
equiv-frozen-rtl-bad: $(PLACED_NETLIST) $(SYNTH_OUT)
	@mkdir -p $(CHECKS)/equiv_bad
	$(NETLIST_EDIT) change-gate --register 'u_output_fifo.queue_valid[0]' $(PLACED_NETLIST) $(CHECKS)/equiv_bad/netlist_frozen.v
	$(call equiv_frozen,$(CHECKS)/equiv_bad/frozen_rtl,$(CHECKS)/equiv_bad/netlist_frozen.v,equiv-frozen-rtl-bad: changed against frozen RTL,$(EQUIV_NOT_EQUIVALENT))

# Both proofs on a copy with one gate changed in the fan-in of m_axis_tvalid,
# which each must find not equivalent.
equiv-bad: $(PLACED_NETLIST) $(SYNTH_OUT) $(BASE_RTL_SOURCES)
	@mkdir -p $(CHECKS)/equiv_bad
	$(NETLIST_EDIT) change-gate --register 'u_output_fifo.queue_valid[0]' $(PLACED_NETLIST) $(CHECKS)/equiv_bad/netlist.v
	$(call equiv_layout_prepare,$(CHECKS)/equiv_bad/layout,$(CHECKS)/equiv_bad/netlist.v)
	$(call equiv_prepare,$(CHECKS)/equiv_bad/rtl,$(CHECKS)/equiv_bad/netlist.v,$(BASE_RTL_SOURCES))
	$(call equiv_job_run,$(CHECKS)/equiv_bad/layout,equiv-bad: changed against synthesized)
	$(call equiv_job_run,$(CHECKS)/equiv_bad/rtl,equiv-bad: changed against RTL)
	$(call equiv_verdict,$(CHECKS)/equiv_bad/layout $(CHECKS)/equiv_bad/rtl,$(EQUIV_NOT_EQUIVALENT))
	@echo "equiv-bad: both proofs found the changed netlist not equivalent"

# Scan shift
# Every chain of the stitched netlist at the shift period, from the lengths
# that the stitch report gives. The placed netlist is the default, and
# SCAN_NETLIST takes a later one, such as the routed netlist.
SCAN_NETLIST ?= $(PAD_NETLIST)
SCAN_SIM := $(PYTHON) scripts/scan_sim.py --command '$(SIM_BENCH)' --chains $(CHAIN_REPORT) \
    --bench tb/scan_shift_tb.sv $(addprefix --model ,$(MODEL_FILES))

scan-sim: $(SCAN_NETLIST)
	$(SCAN_SIM) --netlist $(SCAN_NETLIST) --out $(CHECKS)/scan_sim

# Two registers at the same place of chains 2 and 5 take each other's scan input,
# so those two chains, and only they, must fail.
scan-sim-bad: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS)/scan_sim_bad
	$(NETLIST_EDIT) swap-scan --chains $(CHAIN_REPORT) --at 2:700 --at 5:700 $(SCAN_NETLIST) $(CHECKS)/scan_sim_bad/netlist.v
	$(SCAN_SIM) --netlist $(CHECKS)/scan_sim_bad/netlist.v --out $(CHECKS)/scan_sim_bad --expect-fail 2,5

# Four-state reset
# The RTL, the synthesized netlist and the record pad ECO's netlist from an
# all-X start, both resets at their minimum length, then idle input.
XSIM_BENCH := tb/reset_xsim_tb.sv
XSIM_PASS := XSIM PASS

xsim: $(SYNTH_OUT) $(PAD_NETLIST)
	@status=0; \
	$(RUN_BENCH) --top reset_xsim_tb --out $(CHECKS)/xsim_rtl --pass '$(XSIM_PASS)' \
	    $(MODEL_FILES) $(RTL_SOURCES) $(XSIM_BENCH) || status=1; \
	$(RUN_BENCH) --top reset_xsim_tb --out $(CHECKS)/xsim_netlist --pass '$(XSIM_PASS)' \
	    $(MODEL_FILES) $(SYNTH_OUT) $(XSIM_BENCH) || status=1; \
	$(RUN_BENCH) --top reset_xsim_tb --out $(CHECKS)/xsim_pad --pass '$(XSIM_PASS)' \
	    $(MODEL_FILES) $(PAD_NETLIST) $(XSIM_BENCH) || status=1; \
	exit $$status

# The reset of the flop behind m_axis_tvalid is tied off in a copy of the
# netlist, which must then show m_axis_tvalid unknown where the unchanged
# netlist does not.
XSIM_BAD_FINDING := XSIM FAIL m_axis_tvalid unknown

xsim-bad: $(SYNTH_OUT)
	@mkdir -p $(CHECKS)/xsim_bad
	$(NETLIST_EDIT) tie-pin --register 'u_output_fifo.queue_valid[0]' --pin RESET_B --value "1'b1" \
	    $(SYNTH_OUT) $(CHECKS)/xsim_bad/netlist.v
	$(RUN_BENCH) --top reset_xsim_tb --out $(CHECKS)/xsim_bad/unchanged --pass '$(XSIM_PASS)' \
	    $(MODEL_FILES) $(SYNTH_OUT) $(XSIM_BENCH) > /dev/null || true
	@test -s $(CHECKS)/xsim_bad/unchanged/sim.log && ! grep -q '$(XSIM_BAD_FINDING)' $(CHECKS)/xsim_bad/unchanged/sim.log \
	    || { echo "xsim-bad: the unchanged netlist did not run, or shows the finding too"; exit 1; }
	$(RUN_BENCH) --top reset_xsim_tb --out $(CHECKS)/xsim_bad --expect-fail '$(XSIM_BAD_FINDING)' \
	    $(MODEL_FILES) $(CHECKS)/xsim_bad/netlist.v $(XSIM_BENCH)

# Latency
# The bench with every latency figure one cycle above the interface document's
# must fail on answers, empty records and reference records alike.
BENCH_FILES := tb/sldc_decoder_pkg.sv tb/sldc_enc_tb.sv

latency-bad:
	$(RUN_BENCH) --top sldc_enc_tb --out $(CHECKS)/latency_bad --plusarg +test=latency --plusarg +latency_offset=1 \
	    --expect-fail 'latency: answer after its command' --expect-fail 'latency: empty record packet' \
	    --expect-fail 'latency: first beat of' --expect-fail 'latency: tlast of' \
	    $(MODEL_FILES) $(RTL_SOURCES) $(BENCH_FILES)

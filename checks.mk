# Equivalence of the placed netlist, scan shift and four-state reset simulations

include tools/checks.mk

CHECKS := $(BUILD)/checks
CHAIN_REPORT := $(BUILD)/place/reports/2_scan_chains.rpt
PLACED_NETLIST := $(CHECKS)/netlist/placed.v
NETLIST_EDIT := $(PYTHON) scripts/netlist_edit.py
RUN_BENCH := $(PYTHON) scripts/run_bench.py --command '$(SIM_BENCH)' --error-prefix '$(SIM_ERROR_PREFIX)'

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(SRAM_DIR)/verilog
MODEL_FILES := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

.PHONY: equiv equiv-placed equiv-rtl equiv-routed-rtl equiv-bad scan-sim scan-sim-bad xsim xsim-bad latency-bad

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

# $(call equiv_prepare,folder,netlist,RTL sources): the job against the RTL
define equiv_prepare
	@test -n "$(strip $(3))" || { echo "equiv: no RTL sources given for $(1)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/in
	@test -d "$(EQUIV_HINTS)" || { echo "equiv: $(BUILD)/synth/stages is missing"; exit 1; }
	$(call equiv_reference,$(1)/in/reference.v,$(1)/in/reference.findings,$(3)) > $(1)/reference.log 2>&1 \
	    || { tail -20 $(1)/reference.log; exit 1; }
	$(NETLIST_EDIT) remove-port --port $(EQUIV_SCAN_PORT) $(2) $(1)/in/netlist.v
	$(call equiv_job,$(EQUIV_HINTS),$(1)/job.yaml)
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

equiv: equiv-placed equiv-rtl equiv-routed-rtl

equiv-placed: $(PLACED_NETLIST) $(SYNTH_OUT)
	$(call equiv_layout_prepare,$(CHECKS)/equiv/layout,$(PLACED_NETLIST))
	$(call equiv_job_run,$(CHECKS)/equiv/layout,equiv: placed against synthesized)
	$(call equiv_verdict,$(CHECKS)/equiv/layout,0)

# The netlist has to agree with the RTL whatever value an unknown of the RTL
# takes. The proof takes seconds, so CI runs it.
equiv-rtl: $(PLACED_NETLIST) $(SYNTH_OUT)
	$(call equiv_prepare,$(CHECKS)/equiv/rtl,$(PLACED_NETLIST),$(RTL_SOURCES))
	$(call equiv_job_run,$(CHECKS)/equiv/rtl,equiv: placed against RTL)
	$(call equiv_verdict,$(CHECKS)/equiv/rtl,0)

# The routed base netlist, the last of the base revision's flow and the ECO
# round's start, against the RTL by the same job.
equiv-routed-rtl: $(FINAL_NETLIST) $(SYNTH_OUT)
	$(call equiv_prepare,$(CHECKS)/equiv/routed_rtl,$(FINAL_NETLIST),$(RTL_SOURCES))
	$(call equiv_job_run,$(CHECKS)/equiv/routed_rtl,equiv: routed against RTL)
	$(call equiv_verdict,$(CHECKS)/equiv/routed_rtl,0)

# Both proofs on a copy with one gate changed in the fan-in of m_axis_tvalid,
# which each must find not equivalent.
equiv-bad: $(PLACED_NETLIST) $(SYNTH_OUT)
	@mkdir -p $(CHECKS)/equiv_bad
	$(NETLIST_EDIT) change-gate --register 'u_output_fifo.queue_valid[0]' $(PLACED_NETLIST) $(CHECKS)/equiv_bad/netlist.v
	$(call equiv_layout_prepare,$(CHECKS)/equiv_bad/layout,$(CHECKS)/equiv_bad/netlist.v)
	$(call equiv_prepare,$(CHECKS)/equiv_bad/rtl,$(CHECKS)/equiv_bad/netlist.v,$(RTL_SOURCES))
	$(call equiv_job_run,$(CHECKS)/equiv_bad/layout,equiv-bad: changed against synthesized)
	$(call equiv_job_run,$(CHECKS)/equiv_bad/rtl,equiv-bad: changed against RTL)
	$(call equiv_verdict,$(CHECKS)/equiv_bad/layout $(CHECKS)/equiv_bad/rtl,$(EQUIV_NOT_EQUIVALENT))
	@echo "equiv-bad: both proofs found the changed netlist not equivalent"

# Scan shift
# Every chain of the stitched netlist at the shift period, from the lengths
# that the stitch report gives. The routed base netlist is the default, and
# SCAN_NETLIST takes another, such as the placed or the ECO netlist.
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_SIM := $(PYTHON) scripts/scan_sim.py --command '$(SIM_BENCH)' --chains $(CHAIN_REPORT) \
    --bench tb/scan_shift_tb.sv $(addprefix --model ,$(MODEL_FILES))

scan-sim: $(SCAN_NETLIST)
	$(SCAN_SIM) --netlist $(SCAN_NETLIST) --out $(CHECKS)/scan_sim

# The same for the netlist of an ECO revision, and the four-state reset
# below; scan-sim-eco, xsim-eco and their eco150 twins pick the revision.
.PHONY: scan-sim-revision xsim-revision scan-sim-eco scan-sim-eco150 xsim-eco xsim-eco150

scan-sim-revision: $(ECO_NETLIST)
	$(SCAN_SIM) --netlist $(ECO_NETLIST) --out $(CHECKS)/scan_sim_$(ECO_NAME)

scan-sim-eco xsim-eco:
	$(MAKE) --no-print-directory $(@:-eco=-revision) ECO_NAME=eco

scan-sim-eco150 xsim-eco150:
	$(MAKE) --no-print-directory $(@:-eco150=-revision) ECO_NAME=eco150

# Two registers at the same place of chains 2 and 5 take each other's scan input,
# so those two chains, and only they, must fail.
scan-sim-bad: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS)/scan_sim_bad
	$(NETLIST_EDIT) swap-scan --chains $(CHAIN_REPORT) --at 2:700 --at 5:700 $(SCAN_NETLIST) $(CHECKS)/scan_sim_bad/netlist.v
	$(SCAN_SIM) --netlist $(CHECKS)/scan_sim_bad/netlist.v --out $(CHECKS)/scan_sim_bad --expect-fail 2,5

# Four-state reset
# The RTL, the synthesized netlist and the routed base netlist from an all-X
# start, both resets at their minimum length, then idle input.
XSIM_BENCH := tb/reset_xsim_tb.sv
XSIM_PASS := XSIM PASS

xsim: $(SYNTH_OUT) $(FINAL_NETLIST)
	@status=0; \
	$(RUN_BENCH) --top reset_xsim_tb --out $(CHECKS)/xsim_rtl --pass '$(XSIM_PASS)' \
	    $(MODEL_FILES) $(RTL_SOURCES) $(XSIM_BENCH) || status=1; \
	$(RUN_BENCH) --top reset_xsim_tb --out $(CHECKS)/xsim_netlist --pass '$(XSIM_PASS)' \
	    $(MODEL_FILES) $(SYNTH_OUT) $(XSIM_BENCH) || status=1; \
	$(RUN_BENCH) --top reset_xsim_tb --out $(CHECKS)/xsim_routed --pass '$(XSIM_PASS)' \
	    $(MODEL_FILES) $(FINAL_NETLIST) $(XSIM_BENCH) || status=1; \
	exit $$status

xsim-revision: $(ECO_NETLIST)
	$(RUN_BENCH) --top reset_xsim_tb --out $(CHECKS)/xsim_$(ECO_NAME) --pass '$(XSIM_PASS)' \
	    $(MODEL_FILES) $(ECO_NETLIST) $(XSIM_BENCH)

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
# must fail on answers and reference records alike.
BENCH_FILES := tb/sldc_decoder_pkg.sv tb/sldc_enc_tb.sv

latency-bad:
	$(RUN_BENCH) --top sldc_enc_tb --out $(CHECKS)/latency_bad --plusarg +test=latency --plusarg +latency_offset=1 \
	    --expect-fail 'latency: answer after its command' \
	    --expect-fail 'latency: first beat of' --expect-fail 'latency: tlast of' \
	    $(MODEL_FILES) $(RTL_SOURCES) $(BENCH_FILES)

# Rate at the largest BLOCK_BYTES
# The bench runs the encoder built at BLOCK_BYTES 96 on records of 100 and 1
# random bytes in turn, on the three streams of random records that sign-off
# measures at the base size, and on the two mixes of short records and full
# blocks, with Scheme 2 allowed and with it off, and on the nine streams of
# one-byte records behind full blocks. Every figure must reach 1000 bytes per
# 1000 cycles, and no input beat may come more than 4 cycles later than one
# byte per cycle allows.
RATE_BLOCK_BYTES := 96
RATE_MIN := 1000
RATE_GAP_MAX := 4
RATE_FIGURES := random100_1 random65 block_short random_lengths many_short short_mix many_short_scheme1 short_mix_scheme1 \
    ones_after_block
RATE_OUT := $(CHECKS)/rate_$(RATE_BLOCK_BYTES)
RUN_BENCH_BLOCK := $(PYTHON) scripts/run_bench.py --command '$(call sim_bench_block,$(RATE_BLOCK_BYTES))' \
    --error-prefix '$(SIM_ERROR_PREFIX)'

.PHONY: bench-rate-96
bench-rate-96:
	@status=0; $(RUN_BENCH_BLOCK) --top sldc_enc_tb --out $(RATE_OUT) --pass 'BENCH PASS' \
	    --plusarg +test=random_pairs:random_rates:short_mixes:ones_after_block --plusarg +rate_min=$(RATE_MIN) --plusarg +gap_max=$(RATE_GAP_MAX) \
	    $(MODEL_FILES) $(RTL_SOURCES) $(BENCH_FILES) || status=1; \
	for figure in $(RATE_FIGURES); do \
	    value=$$(sed -n "s/^FIGURE $${figure}_bytes_per_kcycle \([0-9]*\)$$/\1/p" $(RATE_OUT)/sim.log); \
	    echo "bench-rate-96: $$figure $${value:-missing}"; \
	    test -n "$$value" && test "$$value" -ge $(RATE_MIN) || status=1; done; \
	grep -h "window of" $(RATE_OUT)/sim.log || true; \
	test $$status = 0 || { echo "bench-rate-96: failed"; exit 1; }

# RTL assertions
# Each patch breaks, in a copy of the RTL, what one of the RTL's own
# assertions guards: the engine's read position loaded one too high, a match
# table read that no fetch went ahead of, and in the cost unit a queue count
# that misses an item, a descriptor pointer that passes the queue's end, a
# token FIFO that overflows or loses its tokens, a queue head register
# that misses a load, and in the comparator a words flag stuck at one and a
# grant formed with the wrong table used last. The bench's latency run,
# or the run named with the patch, must then stop on that assertion.
RTL_BAD := $(CHECKS)/rtl_assertions_bad
RTL_BAD_CASE := tests/cases/rtl_assertions_bad

# A unit gate's patch drops one term of the unit's enable, and the bench with
# the unit gates held open must stop on that unit's gate assertion.
RUN_BENCH_GATES_OPEN := $(PYTHON) scripts/run_bench.py --command '$(SIM_BENCH_GATES_OPEN)' --error-prefix '$(SIM_ERROR_PREFIX)'

# $(call rtl_bad_run,patch,expected message[,runner[,bench items]])
define rtl_bad_run
	rm -rf $(RTL_BAD)/$(1) && mkdir -p $(RTL_BAD)/$(1)
	cp --parents $(RTL_SOURCES) $(RTL_BAD)/$(1)/
	patch -p1 -s -F0 --no-backup-if-mismatch -d $(RTL_BAD)/$(1) < $(RTL_BAD_CASE)/$(1).patch
	$(or $(3),$(RUN_BENCH)) --top sldc_enc_tb --out $(RTL_BAD)/$(1)/sim --plusarg +test=$(or $(4),latency) --expect-fail '$(2)' \
	    $(MODEL_FILES) $(addprefix $(RTL_BAD)/$(1)/,$(RTL_SOURCES)) $(BENCH_FILES)
endef

GATE_HOLDS := register changed while the unit gate was closed

.PHONY: rtl-assertions-bad
rtl-assertions-bad:
	$(call rtl_bad_run,history_load,compare_engine: read position)
	$(call rtl_bad_run,fetch_late,match_store: read of table)
	$(call rtl_bad_run,length_count,cost_unit: 0 length descriptors counted)
	$(call rtl_bad_run,choice_count,cost_unit: 0 choice descriptors counted)
	$(call rtl_bad_run,pointer_wrap,cost_unit: ring or descriptor count out of range,,short_rates)
	$(call rtl_bad_run,token_order,cost_unit: token descriptor at the head)
	$(call rtl_bad_run,token_overflow,cost_unit: token FIFO of 5 entries written when full,,commands)
	$(call rtl_bad_run,choice_head,cost_unit: choice head differs from descriptor,,short_rates)
	$(call rtl_bad_run,length_head,cost_unit: length head differs from descriptor)
	$(call rtl_bad_run,grant_words,comparator: match table grant or words flag differs from the counts)
	$(call rtl_bad_run,grant_last,comparator: match table grant or words flag differs from the counts)
	$(call rtl_bad_run,framer_gate,input_framer: $(GATE_HOLDS),$(RUN_BENCH_GATES_OPEN))
	$(call rtl_bad_run,candidate_gate,candidate_unit: $(GATE_HOLDS),$(RUN_BENCH_GATES_OPEN))
	$(call rtl_bad_run,comparator_gate,comparator: $(GATE_HOLDS),$(RUN_BENCH_GATES_OPEN))
	$(call rtl_bad_run,match_store_gate,match_store: $(GATE_HOLDS),$(RUN_BENCH_GATES_OPEN))
	$(call rtl_bad_run,cost_gate,cost_unit: $(GATE_HOLDS),$(RUN_BENCH_GATES_OPEN))
	$(call rtl_bad_run,emitter_gate,emitter: $(GATE_HOLDS),$(RUN_BENCH_GATES_OPEN))
	$(call rtl_bad_run,output_fifo_gate,output_fifo: $(GATE_HOLDS),$(RUN_BENCH_GATES_OPEN))
	$(call rtl_bad_run,passthrough_gate,passthrough: $(GATE_HOLDS),$(RUN_BENCH_GATES_OPEN))
	@echo "rtl-assertions-bad: each patched copy stopped on its assertion"

# Unit gates held open
# Each of the bench's runs, with every unit clock gate open, so that the
# gates' assertions see whether a register would take a new value while its
# unit's enable is low.
GATE_CHECK := $(CHECKS)/gate_check
GATE_CHECK_RUNS := $(shell $(PYTHON) -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')
GATE_CHECK_LOGS := $(foreach run,$(shell seq 1 $(GATE_CHECK_RUNS)),$(GATE_CHECK)/run$(run)/sim.log)

.PHONY: gate-check
gate-check: $(GATE_CHECK_LOGS)
	@echo "gate-check: $(words $(GATE_CHECK_LOGS)) bench runs passed with the unit gates open"

$(GATE_CHECK)/run%/sim.log: $(RTL_SOURCES) $(BENCH_FILES) design.json FORCE
	@mkdir -p $(@D)
	$(RUN_BENCH_GATES_OPEN) --top sldc_enc_tb --out $(@D) --pass 'BENCH PASS' \
	    $(foreach arg,$(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["plusargs"][$*-1])'),--plusarg $(arg)) \
	    --plusarg +cases=$(abspath tests/cases) $(MODEL_FILES) $(RTL_SOURCES) $(BENCH_FILES) > $(@D)/run.out \
	    || { tail -5 $(@D)/run.out; exit 1; }
	@tail -1 $(@D)/run.out

# Test mode
# The encoder is held idle, then scan_en and then test_mode are raised. A
# watcher bound into every clock_gate instance requires the gated clock to
# pulse in each cycle with the gate's enable low while either is high, and
# to stay stopped while both are low.
TEST_MODE := $(CHECKS)/test_mode
TEST_MODE_BENCH := tb/test_mode_tb.sv
TEST_MODE_PASS := TEST MODE PASS
TEST_MODE_CASE := tests/cases/test_enable_bad
TEST_MODE_MUTANT ?= test_enable_stuck

.PHONY: test-mode-sim test-mode-sim-mutant test-mode-mutant test-mode-sim-verilator

test-mode-sim:
	$(RUN_BENCH) --top test_mode_tb --out $(TEST_MODE)/rtl --pass '$(TEST_MODE_PASS)' \
	    $(MODEL_FILES) $(RTL_SOURCES) $(TEST_MODE_BENCH)

# The same bench on a patched copy of the RTL, which must fail. The default
# patch is sign-off's mutant 5.
test-mode-sim-mutant:
	rm -rf $(TEST_MODE)/$(TEST_MODE_MUTANT) && mkdir -p $(TEST_MODE)/$(TEST_MODE_MUTANT)
	cp --parents $(RTL_SOURCES) $(TEST_MODE)/$(TEST_MODE_MUTANT)/
	patch -p1 -s -F0 --no-backup-if-mismatch -d $(TEST_MODE)/$(TEST_MODE_MUTANT) < $(TEST_MODE_CASE)/$(TEST_MODE_MUTANT).patch
	$(RUN_BENCH) --top test_mode_tb --out $(TEST_MODE)/$(TEST_MODE_MUTANT)/sim --pass '$(TEST_MODE_PASS)' \
	    $(MODEL_FILES) $(addprefix $(TEST_MODE)/$(TEST_MODE_MUTANT)/,$(RTL_SOURCES)) $(TEST_MODE_BENCH)

# Each patch breaks the test enable of one gate, and the mutant run must
# fail with findings on that gate alone, one in each window where the patch
# shows. A test enable stuck at 0 shows with scan_en or test_mode high, and
# one stuck at 1 in the three idle windows.
TEST_MODE_STUCK_GATE := test_mode_tb.dut.u_cost.g_choice[47].u_gate
TEST_MODE_STUCK_WINDOWS := scan_en high|test_mode high
TEST_MODE_HIGH_GATE := test_mode_tb.dut.u_cost.u_unit_gate
TEST_MODE_HIGH_WINDOWS := idle after reset|idle after scan_en|idle after test_mode

# $(call test_mode_expect,patch,gate,windows)
define test_mode_expect
	@mkdir -p $(TEST_MODE)
	@if $(MAKE) --no-print-directory test-mode-sim-mutant TEST_MODE_MUTANT=$(1) > $(TEST_MODE)/$(1).out 2>&1; then \
	    cat $(TEST_MODE)/$(1).out; echo "test-mode-mutant: the bench passed $(1)"; exit 1; fi
	@grep -h "^run_bench:\|^  .*TEST MODE" $(TEST_MODE)/$(1).out || tail -5 $(TEST_MODE)/$(1).out
	@log=$(TEST_MODE)/$(1)/sim/sim.log; test -s $$log || { echo "test-mode-mutant: $(1) left no log"; exit 1; }; \
	    windows='$(3)'; IFS='|'; count=0; for window in $$windows; do count=$$((count + 1)); \
	    grep -qF "TEST MODE FAIL $$window: gate $(2) " $$log \
	        || { echo "test-mode-mutant: $(1) has no finding on $(2) with $$window"; exit 1; }; done; \
	    findings=$$(grep -c "TEST MODE FAIL .*: gate " $$log || true); \
	    test "$$findings" = "$$count" || { echo "test-mode-mutant: $(1) has $$findings gate findings, not $$count"; exit 1; }
endef

test-mode-mutant:
	$(call test_mode_expect,test_enable_stuck,$(TEST_MODE_STUCK_GATE),$(TEST_MODE_STUCK_WINDOWS))
	$(call test_mode_expect,test_enable_high,$(TEST_MODE_HIGH_GATE),$(TEST_MODE_HIGH_WINDOWS))
	@echo "test-mode-mutant: each patched copy failed on its gate alone"

# The same bench in Verilator, which sign-off's bench runs use. A build takes
# about two minutes, so CI leaves it out. TEST_MODE_RTL names the folder of a
# patched copy to run instead of the RTL.
TEST_MODE_RTL ?=
TEST_MODE_VERILATOR := $(TEST_MODE)/verilator

test-mode-sim-verilator:
	rm -rf $(TEST_MODE_VERILATOR) && mkdir -p $(TEST_MODE_VERILATOR)
	$(VERILATOR_BENCH) --top-module test_mode_tb --Mdir $(TEST_MODE_VERILATOR)/obj $(MODEL_FILES) \
	    $(addprefix $(TEST_MODE_RTL),$(RTL_SOURCES)) $(TEST_MODE_BENCH) > $(TEST_MODE_VERILATOR)/build.log 2>&1 \
	    || { tail -20 $(TEST_MODE_VERILATOR)/build.log; exit 1; }
	$(TEST_MODE_VERILATOR)/obj/Vtest_mode_tb > $(TEST_MODE_VERILATOR)/sim.log 2>&1 \
	    || { grep -h "TEST MODE\|%Error" $(TEST_MODE_VERILATOR)/sim.log; echo "test-mode-sim-verilator: the bench failed"; exit 1; }
	@grep -h "^TEST MODE" $(TEST_MODE_VERILATOR)/sim.log
	@test "$$(grep -v '^- \|^\s*$$' $(TEST_MODE_VERILATOR)/sim.log | tail -1)" = "BENCH PASS" \
	    || { echo "test-mode-sim-verilator: the bench did not end with BENCH PASS"; exit 1; }

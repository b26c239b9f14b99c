# The encoder in its slot: the slot's testbench on the RTL, and the scan shift of its netlists

SLOT_NAME ?= sldc_slot
SLOT_SIM_DESIGN ?= designs/sldc_slot.json
SLOT_SIM_CHECKS = $(BUILD)/slot_checks
SLOT_SIM_RUN_BENCH = $(PYTHON) scripts/run_bench.py --command '$(SIM_BENCH)' --error-prefix '$(SIM_ERROR_PREFIX)'

.PHONY: slot-bench slot-bench-bad slot-bench-verilator slot-scan-sim slot-scan-sim-bad

# Fields of the design file
slot_sim_design = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(SLOT_SIM_DESIGN)")); print($(1))')
SLOT_SIM_RTL = $(call slot_sim_design," ".join(design["files"]))
SLOT_SIM_BENCH_TOP = $(call slot_sim_design,design["bench"]["top"])
SLOT_SIM_BENCH_FILES = $(call slot_sim_design," ".join(design["bench"]["files"]))
SLOT_SIM_PERIOD = $(call slot_sim_design,design["clocks"][0]["period_ns"])
SLOT_SIM_RUNS ?= $(shell seq 1 $(call slot_sim_design,len(design["bench"]["plusargs"])))
SLOT_SIM_PLUSARGS = $(PYTHON) -c 'import json, sys; print(json.load(open("$(SLOT_SIM_DESIGN)"))["bench"]["plusargs"][int(sys.argv[1]) - 1])'

# Testbench
# Each entry of the design file's plusargs is one run, with the core clock's
# period last, as sign-off runs them. SLOT_SIM_RUNS picks runs by number. Every
# run is made, and the target fails if any of them failed.
SLOT_SIM_BENCH = $(SLOT_SIM_CHECKS)/bench

slot-bench:
	@mkdir -p $(SLOT_SIM_BENCH)
	@status=0; for run in $(SLOT_SIM_RUNS); do \
	    args="$$($(SLOT_SIM_PLUSARGS) $$run)"; words=""; \
	    for arg in $$args +period_ns=$(SLOT_SIM_PERIOD); do words="$$words --plusarg $$arg"; done; \
	    echo "slot-bench: run $$run $$args"; \
	    $(SLOT_SIM_RUN_BENCH) --top $(SLOT_SIM_BENCH_TOP) --out $(SLOT_SIM_BENCH)/run$$run --pass 'BENCH PASS' $$words \
	        $(MODEL_FILES) $(SLOT_SIM_RTL) $(SLOT_SIM_BENCH_FILES) > $(SLOT_SIM_BENCH)/run$$run.out \
	        || { status=1; tail -8 $(SLOT_SIM_BENCH)/run$$run.out; }; \
	    grep -h "^run_bench: .* ended\|^  BENCH\|^FIGURE" $(SLOT_SIM_BENCH)/run$$run.out $(SLOT_SIM_BENCH)/run$$run/sim.log || true; done; \
	    test $$status = 0 || { echo "slot-bench: a run failed"; exit 1; }
	@echo "slot-bench: runs $(strip $(SLOT_SIM_RUNS)) passed"

# The same runs in Verilator, which sign-off's bench runs use. A run passes
# when the last line of the bench is BENCH PASS and no line holds FAIL or an
# error, and all runs together must keep within the design file's seconds.
SLOT_SIM_VERILATOR = $(SLOT_SIM_CHECKS)/verilator
SLOT_SIM_BENCH_SECONDS = $(call slot_sim_design,design["bench"]["seconds"])

slot-bench-verilator:
	rm -rf $(SLOT_SIM_VERILATOR) && mkdir -p $(SLOT_SIM_VERILATOR)
	$(VERILATOR_BENCH) --top-module $(SLOT_SIM_BENCH_TOP) --Mdir $(SLOT_SIM_VERILATOR)/obj $(MODEL_FILES) \
	    $(SLOT_SIM_RTL) $(SLOT_SIM_BENCH_FILES) > $(SLOT_SIM_VERILATOR)/build.log 2>&1 \
	    || { tail -20 $(SLOT_SIM_VERILATOR)/build.log; exit 1; }
	@status=0; total=0; for run in $(SLOT_SIM_RUNS); do \
	    args="$$($(SLOT_SIM_PLUSARGS) $$run)"; log=$(SLOT_SIM_VERILATOR)/run$$run.log; start=$$(date +%s%N); \
	    $(SLOT_SIM_VERILATOR)/obj/V$(SLOT_SIM_BENCH_TOP) $$args +period_ns=$(SLOT_SIM_PERIOD) > $$log 2>&1 || true; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + milliseconds)); \
	    last="$$(grep -v '^- \|^\s*$$' $$log | tail -1)"; \
	    if test "$$last" = "BENCH PASS" && ! grep -q "FAIL\|%Error" $$log; then verdict=passed; \
	    else verdict=FAILED; status=1; fi; \
	    echo "slot-bench-verilator: run $$run $$verdict in $$milliseconds ms: $$args"; done; \
	    echo "slot-bench-verilator: $$total ms for all runs, budget $(SLOT_SIM_BENCH_SECONDS) s"; \
	    test $$status = 0 || { echo "slot-bench-verilator: a run failed"; exit 1; }; \
	    test $$total -le $$(( $(SLOT_SIM_BENCH_SECONDS) * 1000 )) || { echo "slot-bench-verilator: over the budget"; exit 1; }

# Each patch plants a fault in a copy of the slot's RTL, and a run of the
# bench must then fail with the finding given. A wrong latency figure must
# fail both the stream and the pass-through checks. Two patches drop one of
# the test enables from the slot's clock gates, and one lets a slice fill its
# output register only when the next stage is ready, so that it holds a
# single beat while the encoder clears its head table.
SLOT_SIM_BAD_CASE := tests/cases/slot_bench_bad
SLOT_SIM_BAD = $(SLOT_SIM_CHECKS)/bench_bad

# $(call slot_sim_bad_run,patch,plusargs,finding)
define slot_sim_bad_run
	rm -rf $(SLOT_SIM_BAD)/$(1) && mkdir -p $(SLOT_SIM_BAD)/$(1)
	cp --parents $(SLOT_SIM_RTL) $(SLOT_SIM_BAD)/$(1)/
	patch -p1 -s -F0 --no-backup-if-mismatch -d $(SLOT_SIM_BAD)/$(1) < $(SLOT_SIM_BAD_CASE)/$(1).patch
	$(SLOT_SIM_RUN_BENCH) --top $(SLOT_SIM_BENCH_TOP) --out $(SLOT_SIM_BAD)/$(1)/sim \
	    $(addprefix --plusarg ,$(2) +period_ns=$(SLOT_SIM_PERIOD)) --expect-fail '$(3)' \
	    $(MODEL_FILES) $(addprefix $(SLOT_SIM_BAD)/$(1)/,$(SLOT_SIM_RTL)) $(SLOT_SIM_BENCH_FILES)
endef

slot-bench-bad:
	$(call slot_sim_bad_run,valid_gated,+test=latency,pt_out_valid 1 at clk_buf edge)
	$(call slot_sim_bad_run,ready_late,+test=partial_keep,output beat 1: expected)
	$(call slot_sim_bad_run,gates_test_mode,+test=open_gates,[open_gates test_mode] pt_out_data)
	$(call slot_sim_bad_run,slice_main_free,+test=latency,input slice took 1 of the offered beats by edge 256)
	$(SLOT_SIM_RUN_BENCH) --top $(SLOT_SIM_BENCH_TOP) --out $(SLOT_SIM_BAD)/latency_offset \
	    $(addprefix --plusarg ,+test=latency +latency_offset=1 +period_ns=$(SLOT_SIM_PERIOD)) \
	    --expect-fail 'latency: answer' \
	    --expect-fail 'pass-through latency 4 to 4 clk_buf cycles, expected 5' \
	    $(MODEL_FILES) $(SLOT_SIM_RTL) $(SLOT_SIM_BENCH_FILES)
	@echo "slot-bench-bad: every planted fault and the wrong latency figure failed"

# Scan shift
# Every chain of the slot: the slot's own two from the routed parent netlist
# and the encoder's nine inside u_enc, from the block's hand-off netlist.
# sldc_slot_eco is the 145 MHz slot around the block's ECO revision. The
# inputs are read where they stand and never rebuilt from here.
SLOT_SIM_BUILD = $(BUILD)/slot/$(SLOT_NAME)
SLOT_SIM_BLOCK_VIEW = $(if $(filter sldc_slot_eco,$(SLOT_NAME)),eco,base)
SLOT_SIM_SCAN_CHAINS ?= $(SLOT_SIM_BUILD)/place/reports/2_scan_chains.rpt
SLOT_SIM_SCAN_NETLIST ?= $(SLOT_SIM_BUILD)/final/sldc_slot.v
SLOT_SIM_BLOCK_CHAINS ?= $(BUILD)/place/reports/2_scan_chains.rpt
SLOT_SIM_BLOCK_NETLIST ?= $(BUILD)/handoff/$(SLOT_SIM_BLOCK_VIEW)/sldc_enc.v
SLOT_SIM_SCAN = $(SLOT_SIM_CHECKS)/$(SLOT_NAME)
SLOT_SIM_SCAN_SIM = $(PYTHON) scripts/scan_sim.py --command '$(SIM_BENCH)' --top sldc_slot --bench tb/slot_scan_tb.sv \
    $(addprefix --model ,$(MODEL_FILES))

slot-scan-sim:
	$(SLOT_SIM_SCAN_SIM) --chains $(SLOT_SIM_SCAN_CHAINS) --netlist $(SLOT_SIM_SCAN_NETLIST) \
	    --chains $(SLOT_SIM_BLOCK_CHAINS) --netlist $(SLOT_SIM_BLOCK_NETLIST) --out $(SLOT_SIM_SCAN)/scan_sim

# Three bad inputs, each of which must fail: two registers at the same place
# of the slot's chains 9 and 10 take each other's scan input in the parent
# netlist, the same for chains 2 and 5 in the block's netlist, and a parent
# report that moves the last register of chain 9 to the end of chain 10, so
# that both lengths are wrong while the counts still agree.
SLOT_SIM_SCAN_BAD = $(SLOT_SIM_SCAN)/scan_sim_bad
SLOT_SIM_SCAN_BAD_PLACE ?= 20

slot-scan-sim-bad:
	@mkdir -p $(SLOT_SIM_SCAN_BAD)
	$(NETLIST_EDIT) swap-scan --chains $(SLOT_SIM_SCAN_CHAINS) --at 9:$(SLOT_SIM_SCAN_BAD_PLACE) --at 10:$(SLOT_SIM_SCAN_BAD_PLACE) \
	    $(SLOT_SIM_SCAN_NETLIST) $(SLOT_SIM_SCAN_BAD)/slot_swapped.v
	$(SLOT_SIM_SCAN_SIM) --chains $(SLOT_SIM_SCAN_CHAINS) --netlist $(SLOT_SIM_SCAN_BAD)/slot_swapped.v \
	    --chains $(SLOT_SIM_BLOCK_CHAINS) --netlist $(SLOT_SIM_BLOCK_NETLIST) --out $(SLOT_SIM_SCAN_BAD)/slot_swapped --expect-fail 9,10
	$(NETLIST_EDIT) swap-scan --chains $(SLOT_SIM_BLOCK_CHAINS) --at 2:700 --at 5:700 \
	    $(SLOT_SIM_BLOCK_NETLIST) $(SLOT_SIM_SCAN_BAD)/block_swapped.v
	$(SLOT_SIM_SCAN_SIM) --chains $(SLOT_SIM_SCAN_CHAINS) --netlist $(SLOT_SIM_SCAN_NETLIST) \
	    --chains $(SLOT_SIM_BLOCK_CHAINS) --netlist $(SLOT_SIM_SCAN_BAD)/block_swapped.v --out $(SLOT_SIM_SCAN_BAD)/block_swapped --expect-fail 2,5
	$(PYTHON) tests/cases/slot_scan_bad/move_flop.py --from 9 --to 10 $(SLOT_SIM_SCAN_CHAINS) $(SLOT_SIM_SCAN_BAD)/moved.rpt
	$(SLOT_SIM_SCAN_SIM) --chains $(SLOT_SIM_SCAN_BAD)/moved.rpt --netlist $(SLOT_SIM_SCAN_NETLIST) \
	    --chains $(SLOT_SIM_BLOCK_CHAINS) --netlist $(SLOT_SIM_BLOCK_NETLIST) --out $(SLOT_SIM_SCAN_BAD)/moved --expect-fail 9,10
	@echo "slot-scan-sim-bad: each bad input failed on its own chains"

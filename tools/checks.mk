# Tool command lines of the equivalence check and the gate-level simulations

CHECK_THREADS ?= 4

# Equivalence
# The reference is the RTL as one flat module of word-level cells. The scan
# outputs exist only in the netlist, so they are taken off both sides.
EQUIV_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_JOB := tools/equiv_rtl.yaml
EQUIV_LAYOUT_JOB := tools/equiv_layout.yaml
EQUIV_BUDGET_S ?= 300
EQUIV_LAYOUT_BUDGET_S ?= 300
EQUIV_SCAN_PORT := scan_out

# $(call equiv_reference,output,findings,sources)
equiv_reference = $(SYNTH) ref --top $(DESIGN) -G BLOCK_BYTES=$(BLOCK_BYTES) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
    --remove-port $(EQUIV_SCAN_PORT) --threads $(CHECK_THREADS) -o $(1) --findings $(2) $(3)

# $(call equiv_fill,template,hints folder,budget,output)
equiv_fill = grep -v '^\#' $(1) | sed -e "s|@TOP@|$(DESIGN)|" -e "s|@HINTS@|$(2)|" \
    -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBERTY),'$(lib)',)|" -e "s|,\]|]|" \
    -e "s|@THREADS@|$(CHECK_THREADS)|" -e "s|@BUDGET@|$(3)|" > $(4)

# $(call equiv_job,hints folder,output): the proof against the RTL
equiv_job = $(call equiv_fill,$(EQUIV_JOB),$(1),$(EQUIV_BUDGET_S),$(2))

# $(call equiv_layout_job,output): the proof against the synthesized netlist
equiv_layout_job = $(call equiv_fill,$(EQUIV_LAYOUT_JOB),,$(EQUIV_LAYOUT_BUDGET_S),$(1))

# Exit 0 is equivalent, 1 not equivalent; anything else is no answer.
EQUIV_RUN := $(EQUIV) --config job.yaml
EQUIV_NOT_EQUIVALENT := 1
EQUIV_VERDICT := Verdict:

# Simulation
# The bench runner fills in the file list and the top. Cells are simulated from
# an unknown start with their specify blocks off.
SIM_BENCH := $(SIM) sim -nospecify --threads 1 -f {files} --top {top}
# The same with the unit clock gates held open, for the RTL's gate assertions
SIM_BENCH_GATES_OPEN := $(SIM) sim -nospecify --threads 1 -D CLOCK_GATE_CHECK -f {files} --top {top}
# The same with the encoder built at another BLOCK_BYTES: $(call sim_bench_block,bytes)
sim_bench_block = $(SIM) sim -nospecify --threads 1 -D SLDC_BLOCK_BYTES=$(1) -f {files} --top {top}
# poppy starts the line of a failed assertion or $error with this, and goes
# on to the bench's own verdict, so the runner counts such lines as failures.
SIM_ERROR_PREFIX := ERROR:

# Verilator builds a bench the way sign-off's bench runs do. Its warnings on
# the kit's models stop nothing.
VERILATOR_BENCH := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS)

# Checks run on every landing: 7 min 19 s (bdb5b51) and 6 min 49 s (16637e0) with THREADS=8 from a clean clone, on a 15-core machine shared with two DRC runs; 12 min 43 s (b6b12ec, with the fault run) with THREADS=3 from a shallow clone, beside a release run and two DRC runs; 9 min 42 s (17d5843, with the power checks) with THREADS=3 from a shallow clone, beside the release 1.2 run and two DRC runs; 7 min 15 s (9dd0a78, with the spare check) with THREADS=3 from a shallow clone and an empty HOME, beside the release 1.3 run and two DRC runs; 7 min 12 s (79cdc46, with the RTL assertions' bad cases) with THREADS=3 from a shallow clone and an empty HOME, beside the release 1.4 run and three DRC runs; 18 min 15 s (9b42c25, with the gate check and RTL comparison) with THREADS=3 from a shallow clone, an otherwise empty environment and an empty HOME, beside three sign-offs on 12 threads; 17 min 49 s (78267ef, with the slot's early checks) with THREADS=3 from a shallow clone, an otherwise empty environment and an empty HOME, beside the three parts of the release 1.7 run

CI_OUT := $(BUILD)/signoff/ci
EARLY_OUT := $(BUILD)/signoff/early

.PHONY: ci ci-tools ci-model ci-bench ci-latency ci-power ci-flow ci-early ci-compact ci-slot

ci: ci-tools ci-model ci-bench ci-latency ci-power ci-flow ci-early ci-compact ci-slot

# Tools of the machine image that the flow and sign-off need
ci-tools:
	@for command in signoff $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(VIEWER) verilator klayout; do \
	    command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; done

ci-model:
	$(PYTHON) model/test_model.py

# Bench on the RTL, coverage, mutants, and the planted faults, which the bench
# must catch
ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --only lock,design,bench,coverage,mutants,faults \
	    --out $(CI_OUT)

# The bench's latency checks fail on figures one cycle high, the RTL's own
# assertions on the patches that break what they guard, the bench passes with
# the unit gates held open, the comparison with release 1.4 fails on a
# changed output, the unit gates pass the clock in scan shift and test
# mode and fail on a test enable stuck at either value, and the encoder at
# BLOCK_BYTES 96 keeps one byte per cycle on random records
ci-latency: latency-bad rtl-assertions-bad gate-check rtl-compare-bad test-mode-sim test-mode-mutant bench-rate-96

# The power scripts refuse their bad inputs, and the access count of the
# workload runs on the RTL
ci-power: power-units-bad macro-access-bad macro-access

# Flow through placement, its floorplan, stage and spare checks, and the proofs of its
# netlist against the synthesized one and against the RTL
ci-flow: place check-floorplan check-floorplan-bad check-stage-bad spares-placed equiv-placed equiv-rtl equiv-bad

# Constraints and taps on the placed design
ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --early $(PLACED_DEF) --out $(EARLY_OUT)

# The compact derivative through placement, with its floorplan and spare checks
ci-compact: compact-place compact-check-floorplan compact-spares-placed

# The slot's early checks: its synthesis against a black box of the
# encoder's ports, and its bench on the RTL of both levels
ci-slot: slot-synth-early
	signoff run signoff/sldc_slot.toml -j $(THREADS) -D build=$(BUILD) --only lock,design,bench --out $(CI_OUT)_slot

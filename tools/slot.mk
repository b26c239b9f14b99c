# The slot's synthesis, which reads the encoder as a cell of its hand-off model
SLOT_SYNTH_SCRIPT := tools/synth_slot.tcl
SLOT_SYNTH_RUN := $(SYNTH) --run-record

# Simulator runs of the project's own checks

# The checks fill in FILE_LIST and TOP, and the four-state check adds its bench's plusargs at the end.
SIMULATION_THREADS ?= 2
SIMULATION_WORDS = -f "$$FILE_LIST" --top "$$TOP" --timescale 1ns/1ps -nospecify \
    --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS)

# gate-level scan shift on the placed netlists
GATE_SIMULATION = $(SIMULATION) $(SIMULATION_WORDS)
SCAN_SHIFT_LEVELS ?= ppht_accum ppht_walker keady_ppht
SCAN_SHIFT_STAGE ?= 3_place
SCAN_SHIFT_FORMAT ?= odb
SCAN_SHIFT_DATABASES = $(foreach level,ppht_accum ppht_walker keady_ppht,$(BUILD)/$(level)/$(SCAN_SHIFT_STAGE).$(SCAN_SHIFT_FORMAT))
SCAN_SHIFT_RUN = LAYOUT='$(LAYOUT)' GATE_SIMULATION='$(GATE_SIMULATION)' BUILD='$(BUILD)'

# RTL in four states
FOUR_STATE_SEED ?= 1
FOUR_STATE_SIMULATION = $(SIMULATION) $(SIMULATION_WORDS) --seed $(FOUR_STATE_SEED)
FOUR_STATE_RUN = FOUR_STATE_SIMULATION='$(FOUR_STATE_SIMULATION)'

.PHONY: scan-shift scan-shift-faults four-state four-state-faults

scan-shift: $(SCAN_SHIFT_DATABASES)
	$(SCAN_SHIFT_RUN) python3 scripts/scan_shift/scan_shift.py --build $(BUILD) --stage $(SCAN_SHIFT_STAGE) \
	    --format $(SCAN_SHIFT_FORMAT) $(SCAN_SHIFT_LEVELS)

scan-shift-faults: $(foreach level,ppht_accum ppht_walker keady_ppht,$(BUILD)/$(level)/3_place.odb)
	$(SCAN_SHIFT_RUN) python3 tests/faults/scan_shift_faults.py

four-state:
	$(FOUR_STATE_RUN) python3 scripts/four_state/four_state.py

four-state-faults:
	$(FOUR_STATE_RUN) python3 tests/faults/four_state_faults.py

# ============================================================================
# cases.mk  Project checks on bad inputs
# ============================================================================

# The cases read the built layouts as they stand, so no layout target is a
# prerequisite, and a missing file fails its case. CASES names the checks
# to run (eco_moves, scan_sim, ...), every check by default.
CASES_DIR     := $(BUILD)/cases
CASES_THREADS := 2
CASES         :=

.PHONY: check-cases
check-cases: private THREADS = $(CASES_THREADS)
check-cases:
	PNR="$(PNR)" PNR_THREADS=$(CASES_THREADS) python3 tests/cases/cases.py --build $(BUILD) --work $(CASES_DIR) \
	    --eco-cells $(ECO_SLICE_CELLS) --eco-move-um $(ECO_MOVE_UM) \
	    --slice-untimed "$(HANDOFF_SLICE_UNTIMED)"$(if $(CASES), --only $(CASES))

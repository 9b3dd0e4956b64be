# Project checks beside the sign-off tool
# PLACED=1 reads the placed databases where a check allows it; LEVEL names one level
# for the scan checks while the other has no chains yet.

CHECK_STAGE = $(if $(PLACED),--placed)
CHECK_LEVEL = $(if $(LEVEL),--level $(LEVEL))

.PHONY: scan-shift chains flat-timing targets ir-spread bist-status drc-full line-end-case

scan-shift:
	python3 scripts/scan_shift.py $(CHECK_LEVEL)

chains:
	python3 scripts/chains.py $(CHECK_LEVEL)

flat-timing:
	python3 scripts/flat_timing.py $(CHECK_STAGE) --jobs 3

targets:
	python3 scripts/targets.py $(CHECK_STAGE)

ir-spread:
	python3 scripts/ir_spread.py

bist-status:
	python3 scripts/bist_status.py

# Sign-off's DRC samples windows of a large die, so both decks also run over the whole
# layout of each level.
DRC_THREADS ?= 8

drc-full:
	python3 scripts/drc_full.py --build $(BUILD) --threads $(DRC_THREADS)

line-end-case:
	python3 tests/line_end_case.py --out $(BUILD)/checks/line_end_case

# The partition's port budgets against what the top delivers at each copy. BUDGETS_OUT
# keeps the reports out of a build folder that is only read.
BUDGETS_OUT ?= $(BUILD)/checks/budgets
.PHONY: budgets budgets-case

budgets:
	python3 scripts/budget_check.py --build $(BUILD) --out $(BUDGETS_OUT)

# The clean case must pass and the late one must fail on its late broadcast alone. Both
# are judged against a fixed set of budgets of their own, so that they outlive changes
# to the partition's.
BUDGETS_CASE := --config tests/cases/budget_limits/cdr_channel.toml --sdc-dir tests/cases/budget_limits

# A bit with a budget of its own, whose late case is 30 ps over it and 20 ps inside the bus's.
BUDGETS_BIT := --config tests/cases/budget_bit/cdr_channel.toml --sdc-dir tests/cases/budget_bit

budgets-case:
	python3 scripts/budget_check.py $(BUDGETS_CASE) --measured tests/cases/budget_clean --out $(BUDGETS_OUT)/clean
	@if python3 scripts/budget_check.py $(BUDGETS_CASE) --measured tests/cases/budget_late --out $(BUDGETS_OUT)/late \
	  > $(BUDGETS_OUT)/late.log; then echo "budgets-case: the late case passed" >&2; exit 1; fi
	@test "$$(grep -c '^FAIL ' $(BUDGETS_OUT)/late.log)" = 2 && grep -q '^FAIL bc_freq max: .* misses on u_chan5$$' \
	  $(BUDGETS_OUT)/late.log || { cat $(BUDGETS_OUT)/late.log; echo "budgets-case: the late case failed otherwise" >&2; exit 1; }
	@echo "budgets-case: the late case fails on bc_freq at u_chan5, as it should"

	python3 scripts/budget_check.py $(BUDGETS_BIT) --measured tests/cases/budget_bit_clean --out $(BUDGETS_OUT)/bit_clean
	@if python3 scripts/budget_check.py $(BUDGETS_BIT) --measured tests/cases/budget_bit_late --out $(BUDGETS_OUT)/bit_late \
	  > $(BUDGETS_OUT)/bit_late.log; then echo "budgets-case: the late bit case passed" >&2; exit 1; fi
	@test "$$(grep -c '^FAIL ' $(BUDGETS_OUT)/bit_late.log)" = 2 && grep -q '^FAIL bist_cmd\[13\] max: .* misses on u_chan6$$' \
	  $(BUDGETS_OUT)/bit_late.log || { cat $(BUDGETS_OUT)/bit_late.log; echo "budgets-case: the late bit case failed otherwise" >&2; exit 1; }
	@echo "budgets-case: the late bit case fails on bist_cmd[13] at u_chan6 within the bus's budget, as it should"

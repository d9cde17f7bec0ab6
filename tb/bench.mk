# ---------------------------------------------------------------------------
# bench.mk : testbench runs and reference-model check
# ---------------------------------------------------------------------------

PYTHON       ?= python3
BENCH_LEVELS := tcu_top tcu_bank tcu_prefetch

.PHONY: bench check-model

# Every level runs the same bench, so one failing level does not hide the others.
bench:
	@status=0; \
	for level in $(BENCH_LEVELS); do \
	    signoff run signoff/$$level.toml --only design,bench || status=1; \
	done; \
	exit $$status

check-model:
	$(PYTHON) model/tcu_ref.py write $(BUILD)/bench/cases
	$(PYTHON) model/tcu_ref.py check

# ---------------------------------------------------------------------------
# bench.mk : testbench runs and reference-model check
# ---------------------------------------------------------------------------

PYTHON       ?= python3
BENCH_LEVELS := tcu_top tcu_bank tcu_prefetch

.PHONY: bench check-model

# Every level runs the same bench, so one failing level does not hide the
# others. Each level's report goes to a folder of its own under BENCH_OUT,
# because a run empties its folder, and the default one holds the level's
# full sign-off run.
BENCH_OUT ?= $(BUILD)/bench/signoff

bench:
	@status=0; \
	for level in $(BENCH_LEVELS); do \
	    signoff run signoff/$$level.toml --only design,bench -j $(SIGNOFF_JOBS) \
	        --out $(BENCH_OUT)/$$level || status=1; \
	done; \
	exit $$status

check-model:
	$(PYTHON) model/tcu_ref.py write $(BUILD)/bench/cases
	$(PYTHON) model/tcu_ref.py check

# ---------------------------------------------------------------------------
# Fill-buffer size variants
# ---------------------------------------------------------------------------

# The sign-off bench builds the RTL at its default size without assertions.
# Here every run is repeated with the RTL's assertions on, at one, two and
# three fill lines, built by Verilator with the project's own SRAM and
# clock-gate models.
VERILATOR   ?= verilator
RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIZE_TESTS_1 := workload conflicts misses prefetch config reset dr1 dr2 dr3_dr5 dr4 dr6 review
SIZE_TESTS_2 := workload conflicts misses prefetch config reset dr1 dr2 dr3_dr5 dr4 dr6 review
SIZE_TESTS_3 := workload conflicts misses prefetch config reset dr1 dr2 dr3_dr5 dr4 dr6 review

.PHONY: bench-sizes bench-size-1 bench-size-2 bench-size-3

bench-sizes: bench-size-1 bench-size-2 bench-size-3

bench-size-1 bench-size-2 bench-size-3: bench-size-%: $(RTL_FILES) tb/tcu_tb.sv tb/models/tcu_cell_models.v
	rm -rf $(BUILD)/bench/size$*
	mkdir -p $(BUILD)/bench
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-ZERODLY --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    -DTCU_FILL_LINES=$* -Irtl --Mdir $(BUILD)/bench/size$* -o bench \
	    --top-module tcu_tb -j $(THREADS) -O1 --output-groups 4 --output-split-cfuncs 1000 \
	    tb/models/tcu_cell_models.v rtl/models/*.v $(RTL_FILES) tb/tcu_tb.sv \
	    > $(BUILD)/bench/size$*.log 2>&1
	@status=0; \
	for test in $(SIZE_TESTS_$*); do \
	    result=$$($(BUILD)/bench/size$*/bench +test=$$test +period_ns=0.938 | grep -v '^- ' | tail -1); \
	    echo "FILL_LINES $* test=$$test: $$result"; \
	    [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

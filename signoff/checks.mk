# ---------------------------------------------------------------------------
# checks.mk : continuous integration and early sign-off targets
# ---------------------------------------------------------------------------

SIGNOFF        ?= signoff
SIGNOFF_LEVELS := tcu_bank tcu_prefetch tcu_top

# Mutants and coverage are part of the landing checks; CI_MUTANTS=0 leaves
# the mutants out.
CI_MUTANTS ?= 1
comma      := ,
CI_CHECKS  := lock,design,bench$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants),coverage

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------

CI_SIGNOFF := $(addprefix ci-signoff-,$(SIGNOFF_LEVELS))

.PHONY: ci ci-lock $(CI_SIGNOFF)

ci: ci-lock $(CI_SIGNOFF) bench-sizes check-model ci-place early handoff-reset

ci-lock:
	$(SIGNOFF) lock

# One core per run: with several, the mutant runs now and then failed to
# start a bench script that was still open for writing (Text file busy).
SIGNOFF_JOBS ?= 1

# Each run keeps its own folder, since a run empties its folder and the
# default one holds the level's full sign-off run.
$(CI_SIGNOFF): ci-signoff-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/$*

# ---------------------------------------------------------------------------
# Early sign-off
# ---------------------------------------------------------------------------

# The bank is judged on the database that ci-place leaves, the other levels
# on their synthesized netlists.
EARLY_INPUT_tcu_bank     := $(call flow_results,tcu_bank)/5_1_global.odb
EARLY_INPUT_tcu_prefetch := $(call flow_results,tcu_prefetch)/1_2_yosys.v
EARLY_INPUT_tcu_top      := $(call flow_results,tcu_top)/1_2_yosys.v

CI_EARLY := $(addprefix ci-early-,$(SIGNOFF_LEVELS))

.PHONY: early $(CI_EARLY)

early: $(CI_EARLY)

ci-early-tcu_bank: $(EARLY_INPUT_tcu_bank)
ci-early-tcu_prefetch: $(call flow_results,tcu_prefetch)/1_synth.odb
ci-early-tcu_top: $(EARLY_INPUT_tcu_top)

$(CI_EARLY): ci-early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_INPUT_$*)

# ---------------------------------------------------------------------------
# Full sign-off
# ---------------------------------------------------------------------------

# Every level is built to GDS and judged, the partitions first, since the
# top's levels check needs their passing runs. The flat timing, clock and
# hold checks then read the levels' sign-off layouts and parasitics, and the
# hand-off checks their final databases. One failure does not stop the rest,
# and any failure fails the target.
.PHONY: signoff

signoff:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    $(MAKE) --no-print-directory signoff-$$level SIGNOFF_ARGS=--record || status=1; \
	done; \
	$(MAKE) --no-print-directory -k timing TIMING_FROM=signoff || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	echo "signoff: make signoff finished with status $$status"; \
	exit $$status

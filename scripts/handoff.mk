# ---------------------------------------------------------------------------
# handoff.mk : scan, reset and area checks of the hand-off
# ---------------------------------------------------------------------------

HANDOFF_DIR     := $(BUILD)/checks/handoff
HANDOFF_LEVELS  := tcu_bank tcu_prefetch tcu_top
HANDOFF_THREADS ?= 3

# Each level is read from its routed database. HANDOFF_STAGE_<level> names
# an earlier stage while a level has no routed database yet, and
# HANDOFF_FLOW a copy of the flow's build folder. A missing database fails.
HANDOFF_FLOW  ?= $(BUILD)/flow
HANDOFF_STAGE ?= 6_final
HANDOFF_STAGE_tcu_bank     ?= $(HANDOFF_STAGE)
HANDOFF_STAGE_tcu_prefetch ?= $(HANDOFF_STAGE)
HANDOFF_STAGE_tcu_top      ?= $(HANDOFF_STAGE)

# Every level's final database is its routed ECO variant.
HANDOFF_VARIANT_tcu_bank     ?= eco
HANDOFF_VARIANT_tcu_prefetch ?= eco
HANDOFF_VARIANT_tcu_top      ?= eco

handoff_db  = $(HANDOFF_FLOW)/$1/results/asap7/$1/$(if $(filter 6_final,$(HANDOFF_STAGE_$1)),$(HANDOFF_VARIANT_$1),base)/$(HANDOFF_STAGE_$1).odb
handoff_log = $(HANDOFF_FLOW)/$1/logs/asap7/$1/base/5_1_global.log
handoff_src = $1,$(call handoff_db,$1),$(call handoff_log,$1)

# Each check was seen to fail once on a bad input:
#   scan   a copy of the prefetch database with the SI pin of one flop of
#          chain 1 disconnected (again once the polarity came from the
#          flushed level, run 027), and a copy of the bank database with the
#          ends of chains 1 and 2 crossed, each read through HANDOFF_FLOW;
#          and HANDOFF_SCAN_MAX=500, which the 893-flop chain exceeds;
#          and a copy of the top's placement log without its line of
#          retiming flops, which stops the check before any simulation,
#          and the placement log of a top without input retiming flops,
#          which stops it for want of that line
#   reset  a copy of rtl/ (RESET_RTL_ROOT) without the reset of the miss
#          arbiter's request valid, and one whose port ready registers
#          are cleared by the retimed reset instead of gpu_rst_n
#   area   AREA_HOLD_PCT=5, AREA_SLVT_PCT=5 and AREA_CHANNEL_UM=4; the
#          utilization figure fails on the databases as they stand
# A limit given here can only be tightened; a looser one stops the check.

.PHONY: handoff handoff-scan handoff-reset handoff-area \
        $(addprefix handoff-scan-,$(HANDOFF_LEVELS)) \
        $(addprefix handoff-area-,$(HANDOFF_LEVELS))

# One failing check does not stop the others
handoff:
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_scan,$(level)) || status=1;) \
	$(handoff_reset) || status=1; \
	$(call handoff_area,$(HANDOFF_LEVELS),die) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------------

# The top is simulated with the partitions' own netlists inside, so that
# all 22 chains are shifted from the die's pins.
HANDOFF_SCAN_MAX ?= 1000

HANDOFF_SCAN_SOURCES_tcu_bank     := $(call handoff_src,tcu_bank)
HANDOFF_SCAN_SOURCES_tcu_prefetch := $(call handoff_src,tcu_prefetch)
HANDOFF_SCAN_SOURCES_tcu_top      := $(foreach level,tcu_top tcu_bank tcu_prefetch,$(call handoff_src,$(level)))

# $1 level
handoff_scan = tclsh scripts/scan_shift.tcl -level $1 -out $(HANDOFF_DIR) -max $(HANDOFF_SCAN_MAX) \
    $(foreach source,$(HANDOFF_SCAN_SOURCES_$1),-netlist $(source))

handoff-scan:
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_scan,$(level)) || status=1;) \
	exit $$status

$(addprefix handoff-scan-,$(HANDOFF_LEVELS)): handoff-scan-%:
	$(call handoff_scan,$*)

# ---------------------------------------------------------------------------
# Four-state reset simulation
# ---------------------------------------------------------------------------

RESET_RTL_ROOT ?= $(ROOT)
HANDOFF_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

handoff_reset = tclsh scripts/reset_x.tcl -out $(HANDOFF_DIR) -include $(RESET_RTL_ROOT)/rtl \
    -rtl "$(addprefix $(RESET_RTL_ROOT)/,$(HANDOFF_RTL))"

handoff-reset:
	$(handoff_reset)

# ---------------------------------------------------------------------------
# Hold area, SLVT share, utilization and channels
# ---------------------------------------------------------------------------

# $1 levels, $2 name of the report
handoff_area = env TCU_ROOT=$(ROOT) AREA_REPORT=$(HANDOFF_DIR)/area_$2.rpt \
    AREA_LEVELS="$(foreach level,$1,$(level) $(call handoff_db,$(level)))" \
    AREA_HOLD_PCT=$(AREA_HOLD_PCT) AREA_SLVT_PCT=$(AREA_SLVT_PCT) AREA_CHANNEL_UM=$(AREA_CHANNEL_UM) \
    openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) scripts/area_report.tcl

handoff-area:
	$(call handoff_area,$(HANDOFF_LEVELS),die)

$(addprefix handoff-area-,$(HANDOFF_LEVELS)): handoff-area-%:
	$(call handoff_area,$*,$*)

# ---------------------------------------------------------------------------
# flow.mk : partition stages from synthesis to GDS
# ---------------------------------------------------------------------------

FLOW_BUILD   := $(BUILD)/flow
FLOW_SCRIPTS := $(ROOT)/flow/scripts
FLOW_THREADS ?= 4

# Detailed routing depends on the thread count, so each level pins its own.
# The bank, the largest partition, and the top route on eight.
FLOW_THREADS_tcu_bank     ?= 8
FLOW_THREADS_tcu_prefetch ?= $(FLOW_THREADS)
FLOW_THREADS_tcu_top      ?= 8

# Further sign-off options, such as --record
SIGNOFF_ARGS ?=

# Every flop must come out as DFFHQN, whose scan twin is SDFH. The platform
# assigns DONT_USE_CELLS with '=', so the list is passed on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS    := $(FLOW_LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ---------------------------------------------------------------------------
# Sources by level
# ---------------------------------------------------------------------------

RTL_COMMON        := rtl/tcu_defs.vh rtl/tcu_clock_gate.v
RTL_tcu_bank      := $(RTL_COMMON) rtl/tcu_sram_256x128.v rtl/tcu_sram_64x28.v \
                     $(sort $(wildcard rtl/tcu_bank*.v))
RTL_tcu_prefetch  := $(RTL_COMMON) rtl/tcu_sram_64x256.v rtl/tcu_sram_256x34.v \
                     $(sort $(wildcard rtl/tcu_prefetch*.v rtl/tcu_pf_*.v))

LEFS_tcu_bank      = $(FLOW_LEF_DIR)/fakeram_256x128.lef $(FLOW_LEF_DIR)/fakeram7_64x28.lef
LEFS_tcu_prefetch  = $(FLOW_LEF_DIR)/fakeram7_64x256.lef $(FLOW_LEF_DIR)/fakeram7_256x34.lef

SDC_tcu_bank      ?= constraints/tcu_bank_func.sdc
SDC_tcu_prefetch  ?= constraints/tcu_prefetch_func.sdc

PARTITIONS := tcu_bank tcu_prefetch

# ---------------------------------------------------------------------------
# Calls into the flow
# ---------------------------------------------------------------------------

flow_results = $(FLOW_BUILD)/$1/results/asap7/$1/base
flow_hash    = $(FLOW_BUILD)/$1/hash/$2.hash
flow_final   = $(FLOW_BUILD)/$1/results/asap7/$1/eco

# $1 level
define orfs
	env TCU_ROOT=$(ROOT) TCU_SDC=$(abspath $(SDC_$1)) TCU_RTL="$(abspath $(RTL_$1))" \
	    TCU_LEVEL_DIR=$(ROOT)/flow/$1 TCU_FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(ROOT)/flow/$1/config.mk WORK_HOME=$(FLOW_BUILD)/$1 \
	    NUM_CORES=$(FLOW_THREADS_$1) DONT_USE_CELLS="$(FLOW_DONT_USE)"
endef

# A stage reruns only when the content of its inputs changes. Each stage
# keeps a hash of its scripts, settings and sources in hash/, chained to the
# hash of the stage before it, and the hash file is rewritten only when the
# hash changes. A fresh checkout with newer file dates rebuilds nothing.
#
# $1 level, $2 stage, $3 stage before it, $4 input files, $5 settings text
define stage_hash
$(call flow_hash,$1,$2): FORCE
	@mkdir -p $$(@D)
	@{ echo '$5'; cat $4 $(if $3,$(call flow_hash,$1,$3)); } | sha256sum >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $1 $2 inputs changed"; fi
$(if $3,$(call flow_hash,$1,$2): $(call flow_hash,$1,$3))
endef

# $1 level, $2 stage, $3 stage before it, $4 script
define stage_run
$(call flow_results,$1)/$2.odb: $(call flow_hash,$1,$2) $(call flow_results,$1)/$3.odb
	@rm -f $$@
	$(call orfs,$1) run RUN_SCRIPT=$(FLOW_SCRIPTS)/$4 RUN_LOG_NAME_STEM=$2
	@test -f $$@
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

STAGE_TCL := flow/scripts/open.tcl flow/scripts/checks.tcl flow/scripts/floorplan_helpers.tcl

# $1 level
define partition_rules
$(call stage_hash,$1,1_synth,,flow/$1/config.mk $(RTL_$1) $(SDC_$1),$(FLOW_DONT_USE))
$(call flow_results,$1)/1_synth.odb: $(call flow_hash,$1,1_synth)
	$(call orfs,$1) clean_synth
	$(call orfs,$1) synth
	@test -f $$@

$(call stage_hash,$1,2_floorplan,1_synth,$(STAGE_TCL) flow/scripts/floorplan.tcl \
    flow/scripts/sizes.tcl flow/$1/floorplan.tcl flow/$1/pins.tcl)
$(call stage_run,$1,2_floorplan,1_synth,floorplan.tcl)

$(call stage_hash,$1,3_pdn,2_floorplan,$(STAGE_TCL) flow/scripts/pdn.tcl \
    flow/scripts/tapcell.tcl)
$(call stage_run,$1,3_pdn,2_floorplan,pdn.tcl)

$(call stage_hash,$1,4_scan,3_pdn,$(STAGE_TCL) flow/scripts/scan_replace.tcl)
$(call stage_run,$1,4_scan,3_pdn,scan_replace.tcl)

$(call stage_hash,$1,5_1_global,4_scan,$(STAGE_TCL) flow/scripts/global_place.tcl \
    flow/scripts/scan_stitch.tcl)
$(call stage_run,$1,5_1_global,4_scan,global_place.tcl)

$(call stage_hash,$1,5_2_detail,5_1_global,$(STAGE_TCL) flow/scripts/detail_place.tcl \
    flow/scripts/report.tcl)
$(call stage_run,$1,5_2_detail,5_1_global,detail_place.tcl)

$(FLOW_BUILD)/$1/$1_placed.png: $(call flow_results,$1)/5_2_detail.odb
	klayout -zz -r $(FLOW_SCRIPTS)/picture.py -rd width=900 -rd png=$$@ \
	    -rd def_file=$(call flow_results,$1)/5_2_detail.def \
	    -rd lef_files="$$(strip $$(FLOW_LEFS) $(LEFS_$1))"

$(call stage_hash,$1,5_3_cts,5_2_detail,$(STAGE_TCL) flow/scripts/clock_tree.tcl \
    flow/scripts/clock_arrival.tcl flow/scripts/timing_report.tcl)
$(call stage_run,$1,5_3_cts,5_2_detail,clock_tree.tcl)

$(call stage_hash,$1,5_4_grt,5_3_cts,$(STAGE_TCL) flow/scripts/global_route.tcl \
    flow/scripts/clock_arrival.tcl flow/scripts/timing_report.tcl)
$(call stage_run,$1,5_4_grt,5_3_cts,global_route.tcl)

$(call stage_hash,$1,6_final,5_4_grt,$(STAGE_TCL) flow/scripts/detail_route.tcl \
    flow/scripts/clock_arrival.tcl flow/scripts/timing_report.tcl)
$(call stage_run,$1,6_final,5_4_grt,detail_route.tcl)

# Hold repair on the routed database, written as the ECO variant's own
# 6_final views. Its database and GDS are the partition's final ones.
# When the ECO's own route does not end clean, it leaves its placed
# database, which is routed again in a new session. Load pins over the
# slew limit on the extracted wires then get buffers, in a session of
# their own (eco_slew.tcl).
$(call stage_hash,$1,6_eco,6_final,$(STAGE_TCL) flow/scripts/eco_hold.tcl \
    flow/scripts/eco_finish.tcl flow/scripts/eco_reroute.tcl flow/scripts/eco_route.tcl \
    flow/scripts/eco_slew.tcl flow/scripts/clock_arrival.tcl flow/scripts/timing_report.tcl)
$(call flow_final,$1)/6_final.odb: $(call flow_hash,$1,6_eco) $(call flow_results,$1)/6_final.odb
	@rm -f $$@ $$(@D)/6_eco_placed.odb
	$(call orfs,$1) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco
	@if [ ! -f $$@ ] && [ -f $$(@D)/6_eco_placed.odb ]; then \
	    $(call orfs,$1) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_reroute.tcl \
	        RUN_LOG_NAME_STEM=6_eco_reroute; \
	fi
	@test -f $$@
	$(call orfs,$1) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_slew.tcl RUN_LOG_NAME_STEM=6_eco_slew \
	    || { rm -f $$@; exit 1; }

# The flow's own stream-out merges the cells' GDS into the routed DEF. The
# SRAMs have no GDS and stay empty cells.
$(call flow_final,$1)/6_final.gds: $(call flow_final,$1)/6_final.odb
	@rm -f $$@
	$(call orfs,$1) FLOW_VARIANT=eco do-gds
	@test -f $$@

# Views for the top, from the final database, one corner per session. They
# stay beside the main variant's results, where the top reads them.
$(call stage_hash,$1,6_abstract,6_eco,flow/scripts/abstract.tcl)
$(call flow_results,$1)/$1_%.lib: $(call flow_hash,$1,6_abstract) $(call flow_final,$1)/6_final.odb
	env ABSTRACT_CORNER=$$* ABSTRACT_DB=$(call flow_final,$1)/6_final.odb \
	$(call orfs,$1) run RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$*
	@test -f $$@

$(call flow_results,$1)/$1.lef: $(call flow_results,$1)/$1_slow.lib

runs/$1_routed.png: $(call flow_final,$1)/6_final.odb
	klayout -zz -r $(FLOW_SCRIPTS)/picture.py -rd width=900 -rd png=$$@ \
	    -rd def_file=$(call flow_final,$1)/6_final.def \
	    -rd lef_files="$$(strip $$(FLOW_LEFS) $(LEFS_$1))"

.PHONY: synth-$1 floorplan-$1 place-$1 cts-$1 route-$1 abstract-$1 signoff-$1 clean-$1
synth-$1: $(call flow_results,$1)/1_synth.odb
floorplan-$1: $(call flow_results,$1)/3_pdn.odb
place-$1: $(FLOW_BUILD)/$1/$1_placed.png
cts-$1: $(call flow_results,$1)/5_3_cts.odb
route-$1: $(call flow_final,$1)/6_final.gds runs/$1_routed.png abstract-$1
abstract-$1: $(foreach corner,slow fast typ,$(call flow_results,$1)/$1_$(corner).lib)
signoff-$1: route-$1
	$$(SIGNOFF) run signoff/$1.toml --out $(BUILD)/signoff/$1 -j $(FLOW_THREADS) $$(SIGNOFF_ARGS)
clean-$1:
	rm -rf $(FLOW_BUILD)/$1
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

.PHONY: ci-place check-floorplan FORCE
FORCE:

ci-place: $(call flow_results,tcu_bank)/5_1_global.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_LEVEL=tcu_bank CHECK_STAGE=5_1_global

CHECK_LEVEL ?= tcu_bank
CHECK_STAGE ?= 5_2_detail
check-floorplan:
	env CHECK_DB=$(call flow_results,$(CHECK_LEVEL))/$(CHECK_STAGE).odb \
	$(call orfs,$(CHECK_LEVEL)) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan

# ---------------------------------------------------------------------------
# config.mk : top-level flow settings
# ---------------------------------------------------------------------------

export DESIGN_NAME          = tcu_top
export DESIGN_NICKNAME      = tcu_top
export PLATFORM             = asap7

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

export VERILOG_FILES        = $(filter %.v,$(TCU_RTL))
export VERILOG_INCLUDE_DIRS = $(TCU_ROOT)/rtl
export SDC_FILE             = $(TCU_SDC)

# The partitions are hardened apart and enter the top as blocks. Their RTL
# is read only for its ports, and the SRAM views let the hierarchy check
# pass inside the partitions before they are blackboxed.
export SYNTH_BLACKBOXES     = tcu_bank tcu_prefetch
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT SLVT
export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 938

# Unit modules are kept, so that every cell carries its unit's instance
# name and the floorplan can send it to its end of the strip.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ---------------------------------------------------------------------------
# Placement and routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PLACE_DENSITY        = 0.60
export TNS_END_PERCENT      = 100

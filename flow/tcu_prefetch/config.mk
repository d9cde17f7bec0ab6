# ---------------------------------------------------------------------------
# config.mk : prefetch partition flow settings
# ---------------------------------------------------------------------------

export DESIGN_NAME          = tcu_prefetch
export DESIGN_NICKNAME      = tcu_prefetch
export PLATFORM             = asap7

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

export VERILOG_FILES        = $(filter %.v,$(TCU_RTL))
export VERILOG_INCLUDE_DIRS = $(TCU_ROOT)/rtl
export SDC_FILE             = $(TCU_SDC)

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                              $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT SLVT
export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 938

# ---------------------------------------------------------------------------
# Placement and routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M5
export PLACE_DENSITY        = 0.62
export TNS_END_PERCENT      = 100

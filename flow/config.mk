# =====================================================================
# config.mk    ORFS settings of the halo fold and unfold engine
# =====================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME     = hfe
export DESIGN_NICKNAME = hfe
export PLATFORM        = asap7

export OPENROAD_EXE ?= $(shell command -v openroad)
export OPENSTA_EXE  ?= $(shell command -v sta)
export YOSYS_EXE    ?= $(shell command -v yosys)
export NUM_CORES     = 4

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------

# The file list is design.json's, read once, so the flow follows the RTL.
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
    "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export FUNC_SDC      = $(PROJECT_DIR)/constraints/hfe_func.sdc

# Synthesis reads only the clocks, so that an edit of the constraints
# does not start it again.
export SDC_FILE      = $(PROJECT_DIR)/flow/synth.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------

# Mapping is done once, by the final ABC run against the slow corner.
# The flops and clock buffers take LVT, the first Vt named.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_REPEATABLE_BUILD = 1
export CLOCK_GATE_MIN_FLOPS   = 4

# ---------------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------------

# Core outline fixed at the RTL freeze (die 222.480 x 212.220 um)
export CORE_WIDTH            = 218.160
export CORE_HEIGHT           = 207.900
export CORE_MARGIN           = 2.16
export MACRO_HALO            = 2.16
export CHANNEL_WIDTH         = 24
export INGRESS_STRIP_WIDTH   = 30
export PLACE_DENSITY         = 0.60
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

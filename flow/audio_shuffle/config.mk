# ORFS synthesis of audio_shuffle, with audio_part as a hardened macro; PROJECT_ROOT comes from the top Makefile

export DESIGN_NAME = audio_shuffle
export DESIGN_NICKNAME = audio_shuffle
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/anc_pkg.sv \
                       $(filter-out %/anc_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/audio_shuffle.func.sdc

# Sample bank SRAM from the PDK, and the partition's implementation views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
BLOCK_DIR ?= $(PROJECT_ROOT)/build/audio_part/impl
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(BLOCK_DIR)/audio_part.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(BLOCK_DIR)/audio_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(BLOCK_DIR)/audio_part_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export NUM_CORES = 4

# Every register maps to sg13g2_dfrbpq_1, whose scan twin is sg13g2_sdfrbpq_1.
export DONT_USE_CELLS += sg13g2_dfrbp_1

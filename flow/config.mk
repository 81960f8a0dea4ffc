# mdm_top flow settings

# design
export DESIGN_NAME = mdm_top
export DESIGN_NICKNAME = mdm_top
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(MDM_VERILOG_FILES)
export SDC_FILE = $(MDM_ROOT)/constraints/mdm_top_func.sdc
export NUM_CORES = 4

# SRAM views, read from the PDK in place
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
              RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# synthesis
# ABC_AREA = 1 selects the ABC script that maps for area.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8696
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND ?= slang
# The sine and cosine tables (up to 512 x 9 bits) are read-only arrays that map
# to logic, above the default guard of 4,096 bits for inferred memories.
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION = 53
export CORE_ASPECT = 1.5
# die margin around the core, rounded up to a whole site in x and row in y
export DIE_MARGIN = 3.78
export MACRO_HALO = 20
export CHANNEL_HALO = 10
export FFT_STACK_X = 150
export FFT_CHANNEL = 150
export TABLE_GAP = 40
export PIN_ORDER = $(MDM_ROOT)/flow/pin_order.cfg
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# power grid
export RAIL_WIDTH = 0.44
export STRAP_M5_WIDTH = 2.0
export STRAP_M5_PITCH = 45.36
export STRAP_TM1_WIDTH = 4.0
export STRAP_TM1_PITCH = 90.0
# The chip's TopMetal2 straps cross the block east to west, VDD and VSS each
# every 120 um; their crossings with the TopMetal1 straps feed the IR check.
export CHIP_TM2_PITCH = 120
export CHIP_TM2_VDD_Y = 30
export CHIP_TM2_VSS_Y = 90

# scan
# Chains by functional tree; the counts add up to the scan_in/scan_out width.
export SCAN_CHAINS = clk_adc:2 clk_core:9 hclk:1
export SCAN_MAX_FLOPS = 800

# placement and repair
export PLACE_DENSITY = 0.62
export SETUP_SLACK_MARGIN = 0.0

# global route
export GRT_ADJUST = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

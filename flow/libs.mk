# ==============================================================================
# libs.mk : library views shared by the flow and its checks
# ==============================================================================

KIT_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

SRAM_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
SRAM_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
SRAM_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
CELL_SLOW_LIB = $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST_LIB = $(KIT_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
PAD_SLOW_LIB  = $(KIT_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib
PAD_FAST_LIB  = $(KIT_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# Timing views of the kit

# Every step reads the kit's own standard-cell Liberty, revision 0.1.4. The flow platform carries
# an older copy (0.1.3), which only the flat check on that revision reads.
export KIT_STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
KIT_SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PLATFORM_STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
STDCELL_SLOW_LIB = $(KIT_STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_TYP_LIB = $(KIT_STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_FAST_LIB = $(KIT_STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIB_BASE = $(KIT_SRAM_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist

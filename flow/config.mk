export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries
# sign-off reads the platform's views, so the kit's serve only where the platform has none
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_MASTERS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
                      RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)) $(KIT_REF)/sg13g2_sram/$(1))
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(call macro_view,lef/$(m).lef))
export LEF_FILES = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(call macro_view,lib/$(m)_slow_1p08V_125C.lib))
export LIB_FILES = $(SLOW_LIB_FILES)
export SETRC_FILE = $(PLATFORM_DIR)/setRC.tcl

# synthesis
# latches and scan flops stay out of the netlist, so every flop has a scan twin for the swap after the floorplan
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO

# floorplan
export PLACE_SITE = CoreSite
# utilization counts the netlist's cells at placement over the rows free of macros and halos, and the check
# allows one point either way, about two rows of the strip
export CORE_UTILIZATION = 52
export CORE_UTILIZATION_TOLERANCE = 1
export CORE_MARGIN = 4.8
export PIN_COLUMN_WIDTH = 130
export MACRO_PLACE_HALO = 20 20
export MACRO_ROW_GAP = 2.4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# scan
export SCAN_SWAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_ENABLE_PORT = scan_en

# power grid
export PDN_RAIL_WIDTH = 0.44
export PDN_TOP_WIDTH = 2.2
export PDN_TOP_PITCH = 75.6
export PDN_TOP_OFFSET = 13.6
export PDN_MACRO_STRAP_WIDTH = 4.0
export PDN_MACRO_STRAP_PITCH = 30.0

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

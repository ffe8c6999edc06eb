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
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(call macro_view,lib/$(m)_fast_1p32V_m55C.lib))
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach m,$(SRAM_MASTERS),$(call macro_view,lib/$(m)_typ_1p20V_25C.lib))
export LIB_FILES = $(SLOW_LIB_FILES)
# from scan stitching on, setup and hold are timed and repaired at both corners
export CORNERS = slow fast
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MASTERS),$(call macro_view,gds/$(m).gds))
export KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
export SETRC_FILE = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# synthesis
# latches, delay cells and scan flops stay out of the netlist, so every flop has a scan twin for the swap
# after the floorplan
export SYNTH_DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*
# the layout stages keep out the latches by name, so hold repair can use the delay cells sg13g2_dlygate4sd*
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
                        sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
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
# output buffer A (column 4, south) faces the column 4 channel, while the output stage and most of the clip
# unit sit in column 5, whose channel lies below buffer B; a wider gap before column 5 joins the two channels
export COLUMN_GAPS = 5 80
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# spare cells
# a cluster of every gate type with two scan flops is about 256 um2, and twelve clusters with the pins column's
# ring_clk flops and multiplexers keep utilization under 53%
export SPARE_CLUSTERS = 12
export SPARE_CLUSTER_CELLS = sg13g2_inv_2 2 sg13g2_buf_8 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a21oi_1 1 \
                             sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 2 sg13g2_antennanp 2
export SPARE_PINS_CELLS = sg13g2_mux2_1 2
export SPARE_RING_FLOPS = 2
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_CLOCK = clk
export SPARE_RING_CLOCK = ring_clk
# clock gating took the placed design from 52.96% to 50.75%, so gate clusters without flops (about 118 um2 each)
# bring it back to about 52%
export SPARE_GATE_CLUSTERS = 155
export SPARE_CLUSTER_WIDTH = 40
export SPARE_CHANNEL_MARGIN = 15

# the metal-only revision puts a spare buffer on every 600 um of a changed net, about 120 fF of wire, which keeps
# it well inside the 300 fF load limit
export METAL_REPEATER_SPAN = 600

# scan
export SCAN_SWAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_ENABLE_PORT = scan_en
# chains by clock, numbered in this order from scan_in[0]
export SCAN_CHAINS = clk 8 ring_clk 1
export SCAN_STRIPE_WIDTH = 40
export SCAN_CHAIN_END_EXCLUDE = *.first_stage*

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

# clock tree and timing repair
# leaves of seven sinks leave one place under the fanout limit of 8 for flops that a later change adds
export CTS_CLUSTER_SIZE = 7
# inverters as well as buffers, which keeps the insertion delay within the 2.5 ns planned at the slow corner
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CTS_MAX_SKEW = 0.15
export SETUP_SLACK_MARGIN = 0
# hold is repaired with 0.1 ns in hand, mostly at the SRAM inputs (0.36 ns of hold at the fast corner), since
# the flow times nominal wires and sign-off the fast corner's smaller ones
export HOLD_SLACK_MARGIN = 0.1
# after detailed routing hold is repaired again on sign-off's parasitics; this extraction reads nets under 2 fF
# about 14% heavier than sign-off's, up to 3 ps of hold, so the repair aims 5 ps past the margin
export ROUTE_HOLD_MARGIN = 0.105

# global routing
# the vertical wires between the channels of columns 4 and 5 overflow any capacity held back on Metal2
# (1,032 tracks at 0.65), and the detailed router routes them clean at full capacity
export GRT_LAYER_ADJUSTMENTS = Metal2 0 Metal3 0 Metal4 0 Metal5 0
export MIN_CLOCK_TRUNK_LAYER = Metal4
export SLEW_MARGIN = 20
# a net from the clip unit's noise register to the bank write multiplexers came out of detailed routing at
# 334.7 fF against the 300 fF limit with 20%, so load repair keeps 30% in hand
export CAP_MARGIN = 30
export ANTENNA_DIODE_CELL = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 10

# filler
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# hand-off views
# every corner's parasitics come from the flow's extraction rules and the technology LEF's cut resistances, as
# sign-off extracts, and the slow and fast corners scale the capacitance as sign-off's parasitics of those corners
# do (C_UNIT 1.12 and 0.88). The kit's
# 'magic' rule sets, which the views took before, give 2.3 to 2.9 times the capacitance on this layout, so that the
# fast view's clock-to-output came out later than the typical view's (runs/timing_views.rst).
export VIEW_CORNERS = slow typ fast
export VIEW_MODES = func shift
VIEW_RCX_slow = $(RCX_RULES)
VIEW_RCX_typ = $(RCX_RULES)
VIEW_RCX_fast = $(RCX_RULES)
VIEW_CAP_SCALE_slow = 1.12
VIEW_CAP_SCALE_typ = 1
VIEW_CAP_SCALE_fast = 0.88
VIEW_LIB_slow = $(SLOW_LIB_FILES)
VIEW_LIB_typ = $(TYP_LIB_FILES)
VIEW_LIB_fast = $(FAST_LIB_FILES)

# clock report
# registers on port paths may lie 3% of the period or 500 ps from the mean arrival, and the test controls
# are held as in the functional mode
export PORT_SKEW_PCT = 3
export PORT_SKEW_NS = 0.5
export CLOCK_FANOUT_LIMIT = 8
export ECO_UNITS = u_ring_config u_config_sync u_clip_unit
export CLOCK_REPORT_QUIET_PORTS = scan_en test_mode

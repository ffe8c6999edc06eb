source flow/setup.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the rails join the TopMetal1 straps directly, and those straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TOP_PITCH) \
    -offset $::env(PDN_TOP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps cross the upright Metal4 supply pins, and each net repeats within the 38.8 um that VDD! spans
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_MACRO_STRAP_WIDTH) -pitch $::env(PDN_MACRO_STRAP_PITCH) -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

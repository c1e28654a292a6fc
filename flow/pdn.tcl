# Power grid

# Connect every supply pin, the SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Metal1 rails and Metal5 stripes run horizontally and TopMetal1 vertically, as
# the kit's layers do. The TopMetal1 stripes are the block's supply pins, where
# the chip's horizontal TopMetal2 straps land, so the block draws nothing on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6

# Lay the Metal5 stripes midway between two rails, every 20 rows
# A stripe lying over the rails cuts their via stacks to TopMetal1 along the
# whole row, and pdngen then stops on the unconnected rails (PDN-0179).
set block [ord::get_db_block]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch [expr {20 * $row_height}] \
    -offset [expr {0.5 * $row_height}] -spacing [expr {10 * $row_height - 2.2}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# Horizontal Metal5 stripes cross the macros' upright Metal4 supply pins, which
# holds only while every macro is R0 or MX.
set sram_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $sram_masters} {
        lappend sram_masters $master
    }
}
define_pdn_grid -name sram -macro -cells $sram_masters -orient {R0 MX} \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 25.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

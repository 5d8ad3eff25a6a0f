# ====================================================================
# pdn.tcl
# Power grid of the compare engine
# ====================================================================

# ====================================================================
# Supply nets
# ====================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ====================================================================
# Core grid
# ====================================================================

# The TopMetal1 straps are the block's supply pins. TopMetal2 belongs
# to the chip, so the grid ends at TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# The rails and the Metal5 straps run the same way, so thin Metal4
# straps join them. Without these the grid leaves the rails between
# the Metal5 straps unconnected (PDN-0179).
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4    -width 1.00 -pitch 75.60 -offset 32.50
add_pdn_stripe -grid core -layer Metal5    -width 2.20 -pitch 60.48 -offset 15.12
add_pdn_stripe -grid core -layer TopMetal1 -width 4.40 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ====================================================================
# SRAM grids
# ====================================================================

# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 stripes.
# Metal5 stripes cross them at a pitch that puts straps of both nets
# over the periphery and over the array, and the core's TopMetal1
# straps tie them to the block pins.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 5.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Power grid

# Join the supplies of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The TopMetal1 straps are the partition's supply pins. The top feeds the
# whole die through them, so they are wider than this block alone needs. The
# rails rise to them in stacks of vias. Metal5 straps over the rows would
# stand in those stacks' way, so Metal5 is used over the memories alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 79.8 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the memories' Metal4 supply pins with Metal5
# VDD! feeds the periphery along the pin edge and VDDARRAY! the array above
# it, so the stripes are close enough to land on both.
define_pdn_grid -macro -name sram -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

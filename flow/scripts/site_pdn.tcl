# Site power grid

# Supply connections, SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, whose TopMetal1 straps are the partition's supply pins. The rails join TopMetal1 through
# stacked vias; a Metal5 strap of the other net over a rail would cut that stack, so Metal5 straps run
# only across the SRAMs.
define_pdn_grid -name site -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid site -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid site -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid site -layers {Metal1 TopMetal1}

# SRAM grid, Metal5 across the upright Metal4 supply pins. Each strap covers the three free tracks
# between two reserved ones, so its centre lies 0.84 um above a multiple of 1.68 um.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
  -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 1.0 -spacing 0.68 -pitch 20.16 -offset 4.20
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Build the grid here, so that its stacks can be moved off the reserved Metal5 tracks before the flow
# writes it. The definitions are then cleared, which leaves nothing for the flow's own pdngen to add.
pdngen
source $::env(FLOW_SCRIPTS)/pdn_reserved_tracks.tcl
pdngen -reset

# Top power grid

# Supply connections, the partitions' supply pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed at both ends of its TopMetal2 straps. The rails run east to west like TopMetal2, so
# upright Metal4 straps over the north and south strips join them, stacked up to TopMetal2. The first
# TopMetal2 pair lies inside the 11.34 um of rows south of the partitions, which have no other way up.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal4 -width 1.8 -spacing 1.8 -pitch 45.36 -offset 10.0

# The chip feeds the TopMetal2 straps at their west and east ends only, so each carries its share
# 2 mm to the middle of the die. At 3.0 um they dropped 1.13% there (run r12, fed at the ends), over
# the top's 1.0%. At 4.8 um, with 2.08 um between the pair, the second strap's centre stays 0.88 um
# above a reserved Metal5 track, as the first one's does.
add_pdn_stripe -grid top -layer TopMetal2 -width 4.8 -spacing 2.08 -pitch 45.36 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 Metal4}

# Keep the stacks from Metal4 up to TopMetal2 to one row of cuts. A full array under the 3.0 um strap
# puts 2.6 um of Metal5 across a reserved track, while one row leaves 0.62 um of Metal5 in the gap
# between two tracks, since every TopMetal2 strap centre lies 0.72 or 0.88 um above a reserved track.
add_pdn_connect -grid top -layers {Metal4 TopMetal2} -max_rows 1

# Partitions, joined from TopMetal2 to their TopMetal1 supply pins
define_pdn_grid -name partitions -macro -cells stx_site -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Build the grid here, so that the stacks that come within spacing of a reserved Metal5 track can be
# moved into the gap before the flow writes it. Where a channel's Metal4 strap ends inside a TopMetal2
# strap, the single row of cuts sits in the middle of the overlap, and its Metal5 stood 0.07 um (VDD,
# south) and 0.11 um (VSS, north) from a track in run r14. The definitions are then cleared, which
# leaves nothing for the flow's own pdngen to add.
pdngen
source $::env(FLOW_SCRIPTS)/pdn_reserved_tracks.tcl
pdngen -reset

# Top, after global routing

source $::env(FLOW_SCRIPTS)/post_grt.tcl

# Keep the reserved Metal5 tracks free in detailed routing. Put in before global routing, the
# obstructions took a third of the top's Metal5 capacity from the global router, which then sent
# about 3,000 wires over u_site1. The track grid already leaves these tracks out.
source $::env(FLOW_SCRIPTS)/reserved_tracks.tcl

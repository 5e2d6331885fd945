# Site, before global routing

source $::env(FLOW_SCRIPTS)/padding.tcl

# Apply the layer settings again, since the flow reads them only at the floorplan
source $::env(FLOW_SCRIPTS)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/site_spine_repeaters.tcl

# Estimate the routed wires as sign-off extracts them, for the repairs after global routing
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
source $::env(FLOW_SCRIPTS)/repair_margins.tcl

# Keep the reserved Metal5 tracks free
source $::env(FLOW_SCRIPTS)/reserved_tracks.tcl

# Repair margins from the clock tree on
#
# The repairs after the tree and after global routing see the wires as estimated, and detailed routing
# then lengthens some of them. Setup keeps 0.1 ns in hand, and slew and capacitance 10% under their
# limits: in run r10 sign-off found 163 pins over the slew limit and 41 over the capacitance limit in
# the routed site, which the flow's own repair had passed. The placement stages keep the settings of
# the level's configuration.
set ::env(SETUP_SLACK_MARGIN) 0.1
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10

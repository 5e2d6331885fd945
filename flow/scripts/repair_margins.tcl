# Repair margins from the clock tree on
#
# The repairs after the tree and after global routing see the wires as estimated, and detailed routing
# and sign-off's extraction then read them slower. Setup keeps the level's own margin in hand
# (REPAIR_SETUP_MARGIN in its configuration): the worst path lost 0.15 ns in the site and 0.39 ns at
# the top between the flow's global-route estimate and sign-off in runs r11 and r12. Slew keeps 30%
# and capacitance 25% under their limits: sign-off read flop outputs at up to 368 fF against 300 fF and
# a slew of 2.95 ns against 2.51 ns on nets that the repair at 10% had passed (run r12). The placement
# stages keep the settings of the level's configuration.
if {![info exists ::env(REPAIR_SETUP_MARGIN)]} {
  error "repair margins: REPAIR_SETUP_MARGIN is not set"
}
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 25

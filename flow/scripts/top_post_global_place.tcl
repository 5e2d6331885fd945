# Top, after global placement

# Free the fail merger's registers, fixed for global placement, for the repair and the legalizer
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_fail_merger/* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

source $::env(FLOW_SCRIPTS)/post_global_place.tcl

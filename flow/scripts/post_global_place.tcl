# After global placement

# Join the port buffers and other new cells to the supply nets
global_connect

# Hold the placement to the gate that CI applies
source $::env(FLOW_SCRIPTS)/ci_checks.tcl

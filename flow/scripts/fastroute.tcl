# Global routing layers

# Derate every routing layer by 15%. Derating Metal2 by 65% and Metal3 by 50%, which keeps detailed
# routing quick elsewhere, left the SRAM rows of the site with 2.6 times the overflow.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.15
}
if {[info exists ::env(METAL2_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
}

# Give the site's Metal4 nearly all its tracks, since it carries the spine's buses past the SRAM rows,
# where no cell needs pin access. Give the horizontal layers their full capacity, since the lane bands'
# traffic to the spine overflowed at the via stacks of the last two TopMetal1 straps before it.
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set_global_routing_layer_adjustment Metal3 0.0
  set_global_routing_layer_adjustment Metal4 0.05
  set_global_routing_layer_adjustment Metal5 0.0
}

# Give the top's horizontal layers their full capacity. Its north strip is 4.2 mm long and 187 um
# tall and carries every bus along the die, and with 15% held back the router sent about 30 nets
# down the channels and across a partition. The Metal5 held back over the clock trunk is set apart
# (top_trunk_band.tcl), by the hooks that run once the trunk buffers stand: before global routing and
# in the ECO stage. This script also runs at the floorplan, before the trunk exists.
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
  set_global_routing_layer_adjustment Metal3 0.0
  set_global_routing_layer_adjustment Metal5 0.0
  set_global_routing_layer_adjustment TopMetal1 0.15
}

# Keep the clock trunk, every clock net that drives no register, on the layers of the rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

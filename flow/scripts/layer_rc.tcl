# Wire parasitics of the flow's estimates, matched to sign-off's extraction
#
# The platform's layer capacitances come from other designs. On the routed levels the extraction
# rules give more: a least-squares fit of each net's extracted capacitance against its routed length
# by layer (run r10 for the site, 25,664 nets; run r9 for the top) gives the per-unit values below,
# and Metal5 reads 0.148 fF/um in the site and 0.180 in the top against the platform's 0.086. Sign-off
# then takes the extracted capacitance times 1.12 at the slow corner and 0.88 at the fast one, and
# 20 ohm for each via cut. At the flow's 6_report the site's worst path read -0.41 ns; sign-off read
# -1.09 ns on the same wires. Each corner here gets the fitted values times its sign-off factor, so
# that the repairs at the tree and at global routing see the loads that sign-off will.
#
# Units as in the platform's own settings: kilohm and picofarad per micron, kilohm per via cut.

# Capacitance per micron by level and layer (pF/um), from the fits above
set ::layer_rc_fit [dict create \
  stx_site   {Metal2 1.75e-4 Metal3 2.04e-4 Metal4 1.76e-4 Metal5 1.48e-4 TopMetal1 0.55e-4} \
  alanya_stx {Metal2 1.80e-4 Metal3 2.15e-4 Metal4 1.45e-4 Metal5 1.80e-4 TopMetal1 0.55e-4}]

# The platform's resistances (kohm/um), which the fits left alone
set ::layer_rc_res [dict create Metal2 2.53519e-3 Metal3 1.54329e-3 Metal4 6.31424e-4 \
  Metal5 6.84051e-4 TopMetal1 2.2e-5]

# Sign-off's via resistance (kohm per cut) and its corner factors on capacitance
set ::layer_rc_vias [dict create Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3]
set ::layer_rc_factor [dict create slow 1.12 fast 0.88 typ 1.0]

proc layer_rc_apply {level} {
  if {![dict exists $::layer_rc_fit $level]} {
    error "layer_rc: no fitted capacitances for level $level"
  }
  set fit [dict get $::layer_rc_fit $level]
  set corners [sta::scenes]
  if {[llength $corners] == 0} {
    error "layer_rc: no timing corner is defined"
  }
  foreach name $corners {
    set factor [expr {[dict exists $::layer_rc_factor $name] ? [dict get $::layer_rc_factor $name] : 1.0}]
    dict for {layer cap} $fit {
      set_layer_rc -corner $name -layer $layer -resistance [dict get $::layer_rc_res $layer] \
        -capacitance [expr {$cap * $factor}]
    }
    dict for {via res} $::layer_rc_vias {
      set_layer_rc -corner $name -via $via -resistance $res
    }
    # Placement-stage estimates of signal wires: the platform's average with the corner's factor. The
    # clock wires keep the tree's own layer setting.
    set_wire_rc -corner $name -signal -resistance 2.07259e-3 -capacitance [expr {1.73072e-4 * $factor}]
    puts "layer_rc: $level corner $name, capacitance factor $factor"
  }
}

layer_rc_apply $::env(DESIGN_NAME)

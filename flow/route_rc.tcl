# ==============================================================================
# route_rc.tcl : layer parasitics for the global route repair
# ==============================================================================

# The platform's layer values give Metal5 half the capacitance that the
# extraction finds on routed wires and leave out the corner scales, so the
# repair after global routing passed long nets that the extraction then put
# over their limits. The values below were fitted to the extraction of a
# routed block round a bank macro at this chip's layer usage (sign-off rules
# and via resistances, nets of 400 um or more), and the corners are scaled
# by 1.12 and 0.88 as in the ECO's extraction. Detailed routing and the ECO
# do not read them.

# The values are written by make route-rc-fit (scripts/route_rc), which
# routes and extracts the test block and fits every net of 400 um or more
# (capacitance error 8.3% median, 18.2% at the 90th percentile).
#   layer    capacitance   resistance
#            pF/um         kohm/um
set fitted_rc {
    Metal2   1.688e-4      0.438e-3
    Metal3   1.737e-4      0.439e-3
    Metal4   2.036e-4      0.438e-3
    Metal5   1.932e-4      0.439e-3
}
set corner_scales {slow 1.12 fast 0.88}
set via_resistance 20.1e-3

foreach {corner scale} $corner_scales {
  foreach {layer capacitance resistance} $fitted_rc {
    set_layer_rc -layer $layer -capacitance [expr {$capacitance * $scale}] -resistance $resistance -corner $corner
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance $via_resistance -corner $corner
  }
}

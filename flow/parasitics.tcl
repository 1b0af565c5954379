# Wire RC of the flow's estimates, fitted to sign-off's extraction of flow7's routed block
# by scripts/rc_fit.py (runs/rc_calibration.rst).
#
# Sign-off extracts once with the kit's rules and 20 ohm for each cut of Via1 to Via4, then
# times the slow corner with every capacitance 12% up and the fast corner 12% down, with
# the same resistance at every corner. The values below are nominal, and each corner
# scales the capacitance as sign-off does. The platform's values put the via resistance
# into the wires (Metal2 at six times the extracted resistance, vias at 2 ohm), and its
# Metal5 capacitance is half the extracted one. Metal1 keeps the platform's values, since
# no signal is routed on it.
source $::env(PLATFORM_DIR)/setRC.tcl

# layer, resistance (kohm/um), capacitance (pF/um)
set wire_layers {
  Metal2 4.46e-4 1.443e-4
  Metal3 4.43e-4 1.757e-4
  Metal4 4.33e-4 1.504e-4
  Metal5 4.40e-4 1.704e-4
}
set via_resistance 2.01e-2

# Steiner estimates (placement, clock tree, nets that an ECO round changes): capacitance per
# um of routed wire; resistance per um of the nets of 100 um or more, vias included
set signal_wire {1.69e-3 1.633e-4}
set clock_wire {1.98e-3 1.544e-4}

set corner_scales {slow 1.12 fast 0.88 typ 1.0}
set scaled_corners 0
foreach {corner scale} $corner_scales {
  if {[sta::find_scene $corner] eq "NULL"} {
    continue
  }
  incr scaled_corners
  foreach {layer resistance capacitance} $wire_layers {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance $via_resistance -corner $corner
  }
  lassign $signal_wire resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
  lassign $clock_wire resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
}
if {$scaled_corners == 0} {
  error "parasitics.tcl: none of the corners [dict keys $corner_scales] is defined"
}

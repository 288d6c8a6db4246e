# fitted to the sign-off extraction of run rel (6_final.odb, typ SPEF) by
# least squares of net R and C against routed length per layer, over the
# signal nets longer than 20 um (flow/rc_fit.py), with 20 ohms a via taken out
# of R first. The wire rc figures weight these by the layer mix of signal and
# clock nets, and their resistance carries Via2 to Via4 at the rate they occur
# per um, because the placement estimate has a via at each pin only.
# kohm/um and pF/um at typ

set layer_rc {
  Metal2 4.505e-4 1.457e-4
  Metal3 4.451e-4 1.582e-4
  Metal4 4.353e-4 1.456e-4
  Metal5 4.416e-4 1.634e-4
}

# sign-off scales capacitance by corner in its SPEF (C_UNIT), so each scene
# gets the same scale. A scene of another name takes the slow one.
foreach scene [sta::scenes] {
  set scale 1.12
  if { $scene == "fast" } {
    set scale 0.88
  } elseif { $scene == "typ" } {
    set scale 1.0
  }

  # no Metal1 is routed, so it takes the rule resistance and Metal2 capacitance
  set_layer_rc -corner $scene -layer Metal1 -resistance 6.875e-4 -capacitance [expr { 1.457e-4 * $scale }]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $scene -layer $layer -resistance $resistance \
      -capacitance [expr { $capacitance * $scale }]
  }

  set_wire_rc -corner $scene -signal -resistance 1.610e-3 -capacitance [expr { 1.537e-4 * $scale }]
  set_wire_rc -corner $scene -clock -resistance 1.763e-3 -capacitance [expr { 1.451e-4 * $scale }]
}

foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 0.020
}

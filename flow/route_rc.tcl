# Wire parasitics for every stage before extraction
#
# The flow reads this file in place of the platform's setRC.tcl (LAYER_PARASITICS_FILE), so
# that placement, the clock tree and global routing all repair against the same wires.
#
# Metal2 to Metal5 and the wire defaults are fitted to the extraction of a routed run of this
# design. The platform's values give Metal5 less than half the capacitance that extraction finds
# (0.086 against 0.20 fF/um), and most long wires run on Metal5, so repair at global routing saw
# a third less wire capacitance than the routed design had. Sign-off then reads the extracted
# coupling capacitance about 1.2 times over: on the net of the worst routed path (runs/route_first.rst)
# it read 344 fF where the flow's own timing read 310 fF from the same extraction, 0.112 pF to
# ground and 0.171 pF of coupling. Every fitted capacitance is therefore raised by 12%. The
# resistances are the technology LEF's, 0.1 ohm per square and 20 ohm per via.
set cap_scale 1.12

# Metal1 and the top vias keep the platform's values
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3

foreach {layer resistance capacitance} {
  Metal2 4.36E-04 1.48E-04
  Metal3 4.41E-04 1.68E-04
  Metal4 4.36E-04 1.84E-04
  Metal5 4.40E-04 2.02E-04
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $cap_scale}]
}
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0E-02
}
set_wire_rc -signal -resistance 1.82E-03 -capacitance [expr {1.83E-04 * $cap_scale}]
set_wire_rc -clock -resistance 1.47E-03 -capacitance [expr {1.50E-04 * $cap_scale}]
puts "rc: wire parasitics fitted to extraction, capacitance scaled by $cap_scale"

# Before the final report of the top: resistance for the power grid's M8 and M9
#
# The platform's RC setting stops at M7, and the IR drop analysis of the final report stops
# (PSM-0021) on a grid whose M8 and M9 straps have no resistance. The values are the platform's
# extraction rules for the two layers (rcx_patterns.rules, RESOVER at its table width), in the same
# units as the platform's setting for M1 to M7, whose M7 value equals that table's too.

foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 1.47e-1
  puts "pre_final_report: $layer at $resistance ohm/um"
}

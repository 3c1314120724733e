# Placement padding for cells with many pins
#
# MCE_PLACE_PADDING holds two numbers: a count of signal pins and a padding in sites. Every
# combinational core cell with at least that many signal pins keeps that many free sites on each
# side through global and detailed placement, so that wide gates do not pack into clusters whose
# pins the detailed router cannot reach. Padding lives in the placer, not in the database, so
# each step that places cells sources this file first.

if {![env_var_exists_and_non_empty MCE_PLACE_PADDING]} {
  return
}
if {[llength $::env(MCE_PLACE_PADDING)] != 2} {
  error "place padding: MCE_PLACE_PADDING takes a pin count and sites, not '$::env(MCE_PLACE_PADDING)'"
}
lassign $::env(MCE_PLACE_PADDING) padding_pins padding_sites
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr pins
      }
    }
    if {$pins >= $padding_pins} {
      lappend padded [$master getName]
    }
  }
}
if {![llength $padded]} {
  error "place padding: no core cell has $padding_pins signal pins or more"
}
set_placement_padding -masters $padded -left $padding_sites -right $padding_sites
puts "place padding: $padding_sites sites each side of [llength $padded] masters with\
  $padding_pins signal pins or more"

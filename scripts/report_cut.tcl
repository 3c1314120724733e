# Nets across the route band's east-to-west cut

# Count the signal nets whose pins lie on both sides of the vertical line at
# the east edge of u_part0, and hold the count to the band's usable tracks.
# MCE_CUT_ODB names the database and MCE_CUT_TRACKS the track count.
read_db $::env(MCE_CUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set part [$block findInst u_part0]
if {$part eq "NULL"} {
  puts "cut: FAIL no instance u_part0 in $::env(MCE_CUT_ODB)"
  exit 1
}
set cut [[$part getBBox] xMax]
puts [format "cut: line at x = %.2f um, east edge of u_part0" [expr {$cut / double($dbu)}]]

# Count the crossing nets by kind
set crossing 0
set clocks 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {$x < $cut} { set west 1 } else { set east 1 }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      if {$x < $cut} { set west 1 } else { set east 1 }
    }
  }
  if {$west && $east} {
    incr crossing
    if {[$net getSigType] eq "CLOCK"} {
      incr clocks
    }
  }
}

# Judge the count against the usable tracks
set tracks $::env(MCE_CUT_TRACKS)
set verdict [expr {$crossing <= $tracks ? "PASS" : "FAIL"}]
puts "cut: $crossing nets cross it ($clocks of them clock nets), $tracks usable tracks"
puts "cut: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]

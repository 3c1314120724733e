# Top macro placement, blockages and trunk tracks

source $::env(MCE_SCRIPTS)/top_plan.tcl

# Place the partitions west to east, u_part0 first
for {set index 0} {$index < 4} {incr index} {
  set inst [$block findInst u_part$index]
  if {$inst eq "NULL"} {
    error "macros: no u_part$index"
  }
  $inst setOrient R0
  $inst setLocation [lindex $partition_x $index] $partition_y
  $inst setPlacementStatus FIRM
  puts [format "macros: u_part%d at (%.3f, %.3f)" $index \
    [ord::dbu_to_microns [lindex $partition_x $index]] [ord::dbu_to_microns $partition_y]]
}

# Place the outbound banks in the west half and the inbound banks in the east half
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(ob|ib)_bank([0-7])} $name match direction bank]} {
    error "macros: cannot tell the bank of $name"
  }
  set slot [expr {($direction eq "ib" ? 8 : 0) + $bank}]
  $inst setOrient [lindex $sram_orient $slot]
  $inst setLocation [lindex $sram_x $slot] $sram_y
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  error "macros: placed $placed SRAMs, not 16"
}
puts "macros: 16 SRAMs along the south edge"

# Block placement in the gaps between partitions. The rows above the partitions stay open for
# the link ports' buffers, and the narrow rows at both ends of the partition row hold their tap
# cells, so neither is blocked.
set gaps {}
for {set index 0} {$index < 3} {incr index} {
  set west [expr {[lindex $partition_x $index] + $partition_width}]
  lappend gaps [list $west [lindex $partition_x [expr {$index + 1}]]]
}
foreach gap $gaps {
  lassign $gap west east
  if {$east > $west} {
    odb::dbBlockage_create $block $west $partition_y $east [expr {$partition_y + $partition_height}]
  }
}

# Keep the global placer out of the SRAM row where MCE_SRAM_ROW_BLOCKAGE asks for it: over the
# inbound half (inbound) or the whole row (all). Over a macro only M6 runs east to west, and with
# logic in the gaps between the inbound banks, global routing still overflowed there by 2,258
# after 15 of its 30 rounds (top-route-8). Over the whole row, the band took every cell and the
# placed slack fell to -967.8 ps (top-route-9). The blockage is soft, so that repair buffers can
# still be legalized beside the macros.
if {[env_var_exists_and_non_empty MCE_SRAM_ROW_BLOCKAGE]} {
  switch $::env(MCE_SRAM_ROW_BLOCKAGE) {
    all { set blockage_west [$core xMin] }
    inbound { set blockage_west [expr {[$core xMin] + $half_width}] }
    default { error "macros: MCE_SRAM_ROW_BLOCKAGE must be all or inbound" }
  }
  set sram_row [odb::dbBlockage_create $block $blockage_west [$core yMin] [$core xMax] $band_south]
  $sram_row setSoft
  puts [format "macros: soft placement blockage over the SRAM row from x = %.2f up to y = %.2f" \
    [ord::dbu_to_microns $blockage_west] [ord::dbu_to_microns $band_south]]
}

# Reserve tracks for the clk_core trunk before anything else is routed: five M6 tracks along the
# middle of the route band and five M7 tracks up the die's centre line. The clock tree step must
# remove these obstructions (release_trunk.tcl) before it routes the trunk on them with double
# spacing.
set m6 [[$db getTech] findLayer M6]
set m7 [[$db getTech] findLayer M7]
set trunk_y [expr {($band_south + $band_north) / 2}]
set trunk_half [expr {round(0.16 * $dbu)}]
odb::dbObstruction_create $block $m6 [$core xMin] [expr {$trunk_y - $trunk_half}] \
  [$core xMax] [expr {$trunk_y + $trunk_half}]
odb::dbObstruction_create $block $m7 [expr {$centre_x - $trunk_half}] [$core yMin] \
  [expr {$centre_x + $trunk_half}] [expr {$trunk_y + $trunk_half}]
puts [format "macros: trunk tracks at y = %.2f and x = %.2f" \
  [ord::dbu_to_microns $trunk_y] [ord::dbu_to_microns $centre_x]]

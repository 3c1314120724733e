# Top floorplan geometry

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set die [$block getDieArea]

# Grids in database units: sites, M5 tracks of the partition pins, M4 tracks of the SRAM pins
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.054 * $dbu)}]
set column [expr {round(0.432 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]

# Partition row along the north core edge, centred, with narrow gaps, below a strip of rows for
# the link ports' buffers
set partition_master [$db findMaster mce_part]
if {$partition_master eq "NULL"} {
  error "plan: no mce_part abstract"
}
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]
set partition_gap [expr {$column * round($::env(MCE_PARTITION_GAP) * $dbu / $column)}]
set row_width [expr {4 * $partition_width + 3 * $partition_gap}]
set row_west [expr {$column * (([$core xMin] + ([$core dx] - $row_width) / 2) / $column)}]
set row_height [expr {round(0.27 * $dbu)}]
set partition_inset [expr {$row_height * round($::env(MCE_PARTITION_INSET) * $dbu / $row_height)}]
set partition_y [expr {[$core yMax] - $partition_inset - $partition_height}]
set partition_x {}
for {set index 0} {$index < 4} {incr index} {
  lappend partition_x [expr {$row_west + $index * ($partition_width + $partition_gap)}]
}

# SRAM row along the south core edge, eight slots in each half, each macro at the east end of
# its slot so that its west-facing pins open onto a logic gap
set sram_master [$db findMaster fakeregfile_128x64]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set sram_y [expr {$m4_pitch * (([$core yMin] + $m4_pitch - 1) / $m4_pitch)}]
set half_width [expr {[$core dx] / 2}]
set slot [expr {$half_width / 8}]
set sram_x {}
set sram_orient {}
foreach half {0 1} {
  for {set index 0} {$index < 8} {incr index} {
    set east [expr {[$core xMin] + $half * $half_width + ($index + 1) * $slot}]
    lappend sram_x [expr {$site * (($east - $sram_width) / $site)}]
    lappend sram_orient R0
  }
}

# Pair the inbound banks back to back where MCE_SRAM_PAIRS is inbound: the west macro of each
# pair faces west and the east one, mirrored, faces east, so that the inbound half has four
# gaps twice as wide. Nets between two gaps cross the macros on M6 alone, and with eight gaps
# global routing overflowed over the inbound banks (top-route-8).
if {[env_var_exists_and_non_empty MCE_SRAM_PAIRS]} {
  if {$::env(MCE_SRAM_PAIRS) ne "inbound"} {
    error "plan: MCE_SRAM_PAIRS must be inbound"
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    set west [expr {[$core xMin] + $half_width + $pair * 2 * $slot + $slot - $sram_width}]
    set west [expr {$site * ($west / $site)}]
    lset sram_x [expr {8 + 2 * $pair}] $west
    lset sram_x [expr {9 + 2 * $pair}] [expr {$west + $sram_width}]
    lset sram_orient [expr {9 + 2 * $pair}] MY
  }
}

# Route band between the two rows
set band_south [expr {$sram_y + $sram_height}]
set band_north $partition_y
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

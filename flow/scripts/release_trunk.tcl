# Release the clk_core trunk tracks

# Remove the M6 and M7 obstructions that the floorplan left on the trunk's tracks
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} {
    odb::dbObstruction_destroy $obstruction
    incr released
  }
}
if {$released != 2} {
  error "trunk: found $released trunk obstructions, not 2"
}
puts "trunk: released the M6 and M7 trunk tracks"

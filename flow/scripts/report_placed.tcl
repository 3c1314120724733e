# Timing and size after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(MCE_REPORT_ODB)] 2_floorplan.sdc
estimate_parasitics -placement

# Count cells, flops and flavours
set cells 0
set flops 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {[string match *DFF* $name] || [string match SDF* $name]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[$master getType] eq "CORE"} {
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "size: %d cells, %d flops, %.1f%% SLVT, %.0f um2 of standard cells" \
  $cells $flops [expr {100.0 * $slvt / $cells}] $area]

# Worst slack of each path group at each corner
foreach corner $::env(CORNERS) {
  foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_group $group -corner $corner -group_path_count 1 -path_delay max]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts [format "setup %s %-16s %8.1f ps  %s -> %s" $corner $group [expr {[$path slack] * 1e12}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
report_tns
report_wns

# Stall loops: worst path from a flop to each gate enable, and worst hold of each group
foreach group [sta::path_group_names] {
  if {[string match gate_enable_* $group]} {
    set paths [find_timing_paths -from [all_registers -clock_pins] -path_group $group -corner SS -group_path_count 1 -path_delay max]
    foreach path $paths {
      puts [format "stall SS %-16s %8.1f ps  %s" $group [expr {[$path slack] * 1e12}] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
}
foreach corner $::env(CORNERS) {
  foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_group $group -corner $corner -group_path_count 1 -path_delay min]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts [format "hold %s %-16s %8.1f ps  %s -> %s" $corner $group [expr {[$path slack] * 1e12}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Worst paths in full at the slow corner
report_checks -corner SS -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -corner SS -path_delay max -group_path_count 20 -format end
report_checks -corner FF -path_delay min -group_path_count 5 -format end

# Static IR estimate of a grid on a placed top

# The figures only compare grids: the power comes from a uniform activity, not from a workload.

# Check the settings
foreach name {MCE_IR_ODB MCE_IR_SDC MCE_IR_PDN MCE_IR_POINTS MCE_IR_ACTIVITY MCE_VIEWS_DIR} {
  if {![info exists ::env($name)]} {
    error "ir_estimate: $name is not set"
  }
}

foreach library $::env(TC_NLDM_LIB_FILES) {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(MCE_VIEWS_DIR)/mce_part_tt.lib
read_db $::env(MCE_IR_ODB)
read_sdc $::env(MCE_IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]

# Replace the grid: the special wires and pins of both rails go, the candidate grid comes in, and
# its M9 pins go too, since the bumps, not the whole M9 grid, feed the block
proc remove_pins {block} {
  foreach name {VDD VSS} {
    foreach port [[$block findNet $name] getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
remove_pins $block
source $::env(MCE_IR_PDN)
pdngen
remove_pins $block

# Resistances per square and per cut
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401
                      M9 0.401 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Power
set_power_activity -input -activity $::env(MCE_IR_ACTIVITY)
set_power_activity -global -activity $::env(MCE_IR_ACTIVITY)
report_power
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    psm::set_inst_power $inst [sta::cmd_scene] 0.003
  } elseif {$master eq "mce_part"} {
    psm::set_inst_power $inst [sta::cmd_scene] 0.02425
  }
}

# Feed points
set points [dict create VDD {} VSS {}]
set file [open $::env(MCE_IR_POINTS) r]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3 || ![dict exists $points [lindex $line 0]]} {
    error "ir_estimate: cannot read the feed point '$line'"
  }
  dict lappend points [lindex $line 0] [lrange $line 1 2]
}
close $file

set half [expr {int(0.8 * $dbu)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VDD" ? 0.7 : 0.0}]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set port [odb::dbBTerm_create $net ${name}_bumps]
  set pin [odb::dbBPin_create $port]
  set placed 0
  set dropped 0
  foreach point [dict get $points $name] {
    set x [expr {round([lindex $point 0] * $dbu)}]
    set y [expr {round([lindex $point 1] * $dbu)}]
    set hit 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set xl [expr {max($x0, $x - $half)}]
      set xh [expr {min($x1, $x + $half)}]
      set yl [expr {max($y0, $y - $half)}]
      set yh [expr {min($y1, $y + $half)}]
      if {$xl < $xh && $yl < $yh} {
        odb::dbBox_create $pin $m9 $xl $yl $xh $yh
        set hit 1
      }
    }
    if {$hit} {
      incr placed
    } else {
      incr dropped
    }
  }
  if {!$placed} {
    error "ir_estimate: no feed point of $name lies on its M9 straps"
  }
  $pin setPlacementStatus FIRM
  puts "ir_estimate: $name fed at $placed points, $dropped points on no strap of $name"
}

foreach name {VDD VSS} {
  analyze_power_grid -net $name
}

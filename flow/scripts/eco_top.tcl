# ECO on a routed database: the last slew, capacitance, setup and hold misses
#
# Runs in the ECO's own variant, whose results folder holds a finished variant's
# routed and extracted database as eco_source.odb, .sdc and .spef (make top-eco),
# and writes 5_4_eco_placed.odb, the repaired database with its global routes,
# which eco_route.tcl routes into 5_route.odb and 5_route.sdc, from which the
# flow's finish and GDS steps run as usual.
# Timing is repaired on the extracted parasitics of the layout itself, at each
# corner of the flow. Cells that the repair leaves alone are locked while the
# new and resized ones are legalized, and only the nets whose pins changed lose
# their wires and are routed again.

source $::env(SCRIPTS_DIR)/load.tcl

set source_spef $::env(RESULTS_DIR)/eco_source.spef
foreach path [list $::env(RESULTS_DIR)/eco_source.odb $source_spef] {
  if {![file exists $path]} {
    error "eco: $path is missing"
  }
}
load_design eco_source.odb eco_source.sdc
set block [ord::get_db_block]
# The flow's cell list, as in its own repair steps
set_dont_use $::env(DONT_USE_CELLS)

# The sign-off constraints with the tree built, as after the tree step, so
# that the port budgets count from the registers' mean clock arrival. The
# parasitics come first, since that mean is taken while the SDC is read: read
# before them, it picks other reference registers than sign-off does.
set ::clock_tree_built 1
sta::clear_sta
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_spef
}
read_sdc $::env(MCE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
puts "eco: eco_source.odb with its extracted parasitics at $::env(CORNERS)"

proc eco_report {stage} {
  puts "eco $stage: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}
eco_report before
foreach port {s_axis_tvalid s_axis_tdata[156]} {
  report_checks -path_delay min -from [get_ports $port] -format end
}

# Each net's pins, and each cell's master and place, before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
array set net_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set net_before([$net getName]) [net_pins $net]
}
array set inst_before {}
foreach inst [$block getInsts] {
  set inst_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Clock latency first: the late subtrees of each clock named in
# MCE_ECO_CLOCK_BALANCE (clock and margin in ps) get SLVT buffers, which keep
# their wires (clock_balance.tcl). The constraints are read again after it, so
# that the port budgets count from the balanced tree's mean.
if {[env_var_exists_and_non_empty MCE_ECO_CLOCK_BALANCE]} {
  source $::env(MCE_SCRIPTS)/clock_balance.tcl
  foreach {clock margin} $::env(MCE_ECO_CLOCK_BALANCE) {
    balance_clock_latency $clock $margin
  }
  read_sdc $::env(MCE_SDC)
  set_propagated_clock [all_clocks]
  eco_report "clock balanced"
}

# The repairs, with the fillers out of the way
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup -max_iterations $::env(MCE_ECO_SETUP_ITERATIONS)
repair_timing_helper -hold

# Every input port drives a buffer of its own. The scan chains join their
# scan_in ports straight to the first flop, where hold repair usually puts a
# buffer; where it puts none, the port has none.
source $::env(MCE_SCRIPTS)/port_buffer.tcl
set port_master [[ord::get_db] findMaster $::env(MCE_PORT_BUFFER)]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      lappend bare "[[$iterm getInst] getName] ([$master getName])"
    }
  }
  if {![llength $bare]} {
    continue
  }
  puts "eco: port [$bterm getName] meets [join $bare {, }]"
  buffer_input_port $block $bterm $port_master "eco_port_buffer_$port_buffers"
  incr port_buffers
}
puts "eco: $port_buffers input ports get a buffer"
eco_report repaired

# Legalize only what the repair added or resized. A cell swapped to another
# threshold voltage keeps its footprint and pins, so it stays locked and keeps
# its wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return $name
}
array set changed {}
set locked {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[info exists inst_before($name)] && [lindex $inst_before($name) 0] ne $master &&
      [footprint [lindex $inst_before($name) 0]] eq [footprint $master]} {
    incr swapped
  }
  if {[info exists inst_before($name)] &&
      [footprint [lindex $inst_before($name) 0]] eq [footprint $master]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    set changed($name) 1
  }
}
puts "eco: [array size changed] cells added or resized, $swapped swapped in threshold voltage"
detailed_placement -max_displacement {150 80}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists inst_before($name)] &&
      [footprint [lindex $inst_before($name) 0]] eq [footprint [[$inst getMaster] getName]] &&
      [lrange $inst_before($name) 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    error "eco: $name moved although it was locked"
  }
}

# Cells beside a changed cell count as changed for their nets' wires: a new or
# moved neighbour can take the access points of a pin whose net keeps its
# wires, and the router then stops (DRT-1231 on u_ob_writer's scan input
# slot_data[132]/SI, r26e, top-route-15). Neighbours are cells in the same or
# an adjacent row within MCE_ECO_NEIGHBOUR_UM of a changed cell.
set reach_um [expr {[info exists ::env(MCE_ECO_NEIGHBOUR_UM)] ? $::env(MCE_ECO_NEIGHBOUR_UM) : 1.0}]
set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
set box_row_reach [[[lindex [$block getRows] 0] getSite] getHeight]
set bucket_width [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
array set changed_near {}
foreach name [array names changed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {([$box xMin] - $reach) / $bucket_width}]
  set last [expr {([$box xMax] + $reach) / $bucket_width}]
  for {set bucket $first} {$bucket <= $last} {incr bucket} {
    lappend changed_near($bucket) [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $box_row_reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $box_row_reach}]]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists changed($name)] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set near 0
  for {set bucket [expr {[$box xMin] / $bucket_width}]} {!$near && $bucket <= [$box xMax] / $bucket_width} {incr bucket} {
    if {![info exists changed_near($bucket)]} {
      continue
    }
    foreach area $changed_near($bucket) {
      lassign $area xmin ymin xmax ymax
      if {[$box xMax] > $xmin && [$box xMin] < $xmax && [$box yMax] > $ymin && [$box yMin] < $ymax} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    set changed($name) 1
    incr neighbours
  }
}
puts "eco: $neighbours cells beside changed cells lose their nets' wires too"

# Nets whose pins changed, or that touch a changed cell, are routed again. With
# MCE_ECO_STRIP_ALL set, every signal and clock net loses its wires and keeps
# its global route, so that the router starts as from the global route: r26e
# stopped twice with DRT-1231 on pins of cells that the ECO had not changed,
# the second time with the neighbours' nets stripped too (top-route-15).
set strip_all [env_var_equals MCE_ECO_STRIP_ALL 1]
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {$strip_all || ![info exists net_before($name)] || $net_before($name) ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[info exists changed([[$iterm getInst] getName])]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets lose their wires"

# So do the signal nets of the violations that the router left
set report [open $::env(RESULTS_DIR)/eco_source_drc.rpt]
set marked 0
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: the router's report names $name, which is not a net"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr marked
    }
  }
}
close $report
puts "eco: $marked more nets lose their wires for the router's violations"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The repaired and legalized database with its global routes, from which
# eco_route.tcl routes. The router took longer than a session in r25e (31,513
# violations after its first pass), so it can start again from here.
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
write_guides $::env(RESULTS_DIR)/5_4_eco_route.guide

# Utilization, SLVT share and clock tree check

set failures 0

proc pass {message} {
  puts "check: ok    $message"
}

proc fail {message} {
  global failures
  puts "check: FAIL  $message"
  incr failures
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "setting $name is missing"
    return ""
  }
  return $::env($name)
}

proc finish {} {
  global failures
  if {$failures} {
    puts "physical: FAIL, $failures failures"
    exit 1
  }
  puts "physical: PASS"
  exit 0
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Load the database
set level [setting MCE_LEVEL]
set odb_file [setting MCE_PHYSICAL_ODB]
set checks [setting MCE_PHYSICAL_CHECKS]
if {$level ni {part top}} {
  fail "level '$level' is neither part nor top"
  finish
}
if {$odb_file eq "" || ![file exists $odb_file]} {
  fail "no database '$odb_file'"
  finish
}
puts "physical: $level from $odb_file, checks: $checks"
read_db $odb_file
set block [ord::get_db_block]

# Sum the cell areas
# Leave fill, decap and tap cells out of every count, so that a routed database reads like the
# placed one that check_floorplan measures.
set cell_area 0.0
set slvt_area 0.0
set cells 0
set slvt_cells 0
set partition_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    if {[$master getName] eq "mce_part"} {
      set partition_area [expr {$partition_area + $area}]
    } else {
      set sram_area [expr {$sram_area + $area}]
    }
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    set slvt_area [expr {$slvt_area + $area}]
    incr slvt_cells
  }
}

if {"area" in $checks} {
  # Measure utilization
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_area - $partition_area)}]
  set target [setting MCE_TARGET_UTIL]
  set tolerance [setting MCE_TARGET_UTIL_TOLERANCE]
  puts [format "physical: %d cells, %.0f um2, SRAMs %.0f um2, core %.0f um2, partitions %.0f um2" \
    $cells $cell_area $sram_area $core_area $partition_area]
  if {$target ne "" && $tolerance ne ""} {
    set message [format "utilization %.1f%% against %s%% +- %s" $utilization $target $tolerance]
    if {abs($utilization - $target) <= $tolerance} {
      pass $message
    } else {
      fail $message
    }
  }

  # Count the SLVT share in cells
  set limit [setting MCE_SLVT_LIMIT]
  if {$cells == 0} {
    fail "no standard cells"
  } elseif {$limit ne ""} {
    set share [expr {100.0 * $slvt_cells / $cells}]
    set message [format "SLVT %d of %d cells, %.1f%% against at most %s%% (%.1f%% of the area)" \
      $slvt_cells $cells $share $limit [expr {100.0 * $slvt_area / $cell_area}]]
    if {$share <= $limit} {
      pass $message
    } else {
      fail $message
    }
  }
}

if {"clocks" ni $checks} {
  finish
}

# Read the libraries
# Silence the warning that the kit's Liberty files raise for every timing group on an output pin.
suppress_message STA 1212
set libraries [setting MCE_LIBERTY]
foreach library $libraries {
  if {![file exists $library]} {
    fail "no Liberty file $library"
    finish
  }
  read_liberty $library
}

# Read parasitics and the functional constraints as sign-off reads them
# Load the parasitics on both sides of the SDC, because a port load that the SDC sets afterwards
# is timed wrongly until they are read again.
set spef_file [expr {[info exists ::env(MCE_PHYSICAL_SPEF)] ? $::env(MCE_PHYSICAL_SPEF) : ""}]
set sdc_file [setting MCE_PHYSICAL_SDC]
if {$spef_file ne "" && ![file exists $spef_file]} {
  fail "no SPEF '$spef_file'"
  finish
}
if {$sdc_file eq "" || ![file exists $sdc_file]} {
  fail "no SDC '$sdc_file'"
  finish
}
proc load_parasitics {} {
  global spef_file
  if {$spef_file ne ""} {
    puts "physical: parasitics from $spef_file"
    read_spef $spef_file
  } else {
    puts "physical: parasitics estimated from the placement"
    source [setting MCE_RC_TCL]
    estimate_parasitics -placement
  }
}
load_parasitics
unset -nocomplain ::env(MCE_FLOW)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
load_parasitics

# Walk a clock from its source to the pins where it ends
# Each sink comes with the regional gate that it sits behind, or none.
proc clock_sinks {source} {
  set sinks {}
  set seen {}
  set queue [list [list $source ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry pin gate
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set next {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational}} {
        lappend next [$edge to_pin]
      }
    }
    $edges finish
    if {[get_property $pin direction] eq "input" && ![llength $next]} {
      lappend sinks [list $pin $gate]
      continue
    }
    if {[regexp {g_gate\[([0-9]+)\]\.u_gate\.u_icg/CLK$} $name]} {
      set gate [get_full_name [$pin instance]]
    }
    foreach to $next {
      lappend queue [list $to $gate]
    }
  }
  return $sinks
}

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return ""
  }
  return $time
}

# Set the budgets by level, in ps: clock name pattern, insertion delay at the level's own sinks
# and at a partition's clock pin, and skew across the own sinks. The top sees a partition only
# at its pin, so its skew leaves the partitions out. The specification's section Clocking gives
# the reasons.
set budgets {
  part {
    {clk_core 180 - 100}
    {lclk     320 - 80}
  }
  top {
    {clk_core 400 250 100}
    {lclk*    -   20  -}
    {pclk     300 -   50}
  }
}

# Measure insertion delay and skew per clock
set clock_sinks_of {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set budget ""
  foreach entry [dict get $budgets $level] {
    if {[string match [lindex $entry 0] $name]} {
      set budget $entry
      break
    }
  }
  if {$budget eq ""} {
    fail "clock $name has no budget at the $level level"
    continue
  }
  lassign $budget pattern own_limit pin_limit skew_limit
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "clock $name has [llength $sources] sources, not one"
    continue
  }
  set source [lindex $sources 0]

  # Check that a tree drives the sinks
  set loads {}
  set edges [[lindex [$source vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      dict set loads [get_full_name [$edge to_pin]] 1
    }
  }
  $edges finish
  if {[dict size $loads] > 8} {
    fail "clock $name: its pin drives [dict size $loads] loads directly, so no tree is built"
    continue
  }

  set sinks [clock_sinks $source]
  dict set clock_sinks_of $name $sinks
  set own {}
  set at_pins {}
  set missing 0
  foreach entry $sinks {
    set pin [lindex $entry 0]
    set time [arrival $pin]
    if {$time eq ""} {
      incr missing
      continue
    }
    if {[get_property [$pin instance] ref_name] eq "mce_part"} {
      lappend at_pins [list $time [get_full_name $pin]]
    } else {
      lappend own [list $time [get_full_name $pin]]
    }
  }
  if {$missing} {
    fail "clock $name: $missing sinks have no clock arrival"
  }
  set own [lsort -real -index 0 $own]
  set at_pins [lsort -real -index 0 $at_pins]
  puts [format "physical: clock %s, %d sinks of its own, %d partition pins" $name [llength $own] [llength $at_pins]]

  if {[llength $own]} {
    lassign [lindex $own 0] earliest first_pin
    lassign [lindex $own end] latest last_pin
    set message [format "clock %s insertion delay %.1f to %.1f ps (latest at %s)" $name $earliest $latest $last_pin]
    if {$own_limit eq "-"} {
      fail "$message, where the $level level plans no sink"
    } elseif {$latest <= $own_limit} {
      pass "$message, at most $own_limit"
    } else {
      fail "$message, above $own_limit"
    }
    if {$skew_limit ne "-"} {
      set skew [expr {$latest - $earliest}]
      set message [format "clock %s skew %.1f ps (%s to %s)" $name $skew $first_pin $last_pin]
      if {$skew <= $skew_limit} {
        pass "$message, at most $skew_limit"
      } else {
        fail "$message, above $skew_limit"
      }
    }
  }
  foreach entry $at_pins {
    lassign $entry time pin
    set message [format "clock %s reaches %s at %.1f ps" $name $pin $time]
    if {$pin_limit eq "-"} {
      fail "$message, where no partition pin is planned"
    } elseif {$time <= $pin_limit} {
      pass "$message, at most $pin_limit"
    } else {
      fail "$message, above $pin_limit"
    }
  }
  if {![llength $own] && ![llength $at_pins]} {
    fail "clock $name reaches no sink"
  }
}

if {$level eq "top"} {
  finish
}

# Hold each regional gate to the trunk plan
# Locations are in um from the die corner. The gates stand in one column on the
# spine, and legalization may move a gate by a few sites, so 1 um is allowed.
set trunk_plan {
  0 {40.5 33.5}
  1 {40.5 36.2}
  2 {40.5 38.9}
  3 {40.5 41.6}
  4 {40.5 44.3}
  5 {40.5 47.0}
  6 {40.5 49.7}
  7 {40.5 52.4}
}
set pin_to_gate_limit 220
set gate_to_flops_limit 100
set location_tolerance 1.0

if {![dict exists $clock_sinks_of lclk]} {
  fail "no lclk sinks to hold to the trunk plan"
  finish
}
set gated {}
foreach entry [dict get $clock_sinks_of lclk] {
  lassign $entry pin gate
  if {$gate ne ""} {
    dict lappend gated $gate $pin
  }
}
set gates [get_cells -quiet {u_clock_ctrl.g_gate[*].u_gate.u_icg}]
if {[llength $gates] != [dict size $trunk_plan]} {
  fail "[llength $gates] regional gates, where the trunk plan has [dict size $trunk_plan]"
}
foreach gate $gates {
  set name [get_full_name $gate]
  regexp {g_gate\[([0-9]+)\]} $name match channel
  if {![dict exists $trunk_plan $channel]} {
    fail "gate $name has no place in the trunk plan"
    continue
  }

  # Check the location
  lassign [dict get $trunk_plan $channel] plan_x plan_y
  set box [[sta::sta_to_db_inst $gate] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set message [format "channel %d gate at (%.1f, %.1f), planned at (%.1f, %.1f)" $channel $x $y $plan_x $plan_y]
  if {abs($x - $plan_x) <= $location_tolerance && abs($y - $plan_y) <= $location_tolerance} {
    pass "$message, within $location_tolerance um"
  } else {
    fail "$message, more than $location_tolerance um away"
  }

  # Check the latency from the lclk pin
  set gate_time [arrival [get_pins $name/CLK]]
  if {$gate_time eq ""} {
    fail "channel $channel gate has no clock arrival"
    continue
  }
  set message [format "channel %d lclk pin to gate %.1f ps" $channel $gate_time]
  if {$gate_time <= $pin_to_gate_limit} {
    pass "$message, at most $pin_to_gate_limit"
  } else {
    fail "$message, above $pin_to_gate_limit"
  }

  # Check the latency to its flops
  if {![dict exists $gated $name]} {
    fail "channel $channel gate drives no flop"
  } else {
    set latest 0.0
    set last_pin ""
    foreach pin [dict get $gated $name] {
      set time [arrival $pin]
      if {$time ne "" && $time > $latest} {
        set latest $time
        set last_pin [get_full_name $pin]
      }
    }
    set delay [expr {$latest - $gate_time}]
    set message [format "channel %d gate to its %d flops %.1f ps (latest at %s)" \
      $channel [llength [dict get $gated $name]] $delay $last_pin]
    if {$delay <= $gate_to_flops_limit} {
      pass "$message, at most $gate_to_flops_limit"
    } else {
      fail "$message, above $gate_to_flops_limit"
    }
  }

  # Check the enable path group
  set paths [find_timing_paths -path_group gate_enable_$channel -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    fail "path group gate_enable_$channel is missing or holds no path"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set message [format "path group gate_enable_%d setup slack %.1f ps" $channel $slack]
  if {$slack > 0} {
    pass $message
  } else {
    fail $message
  }
}

finish

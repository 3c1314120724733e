# Flat timing of the top with its partitions

set failures 0

proc pass {message} {
  puts "flat: ok    $message"
}

proc fail {message} {
  global failures
  puts "flat: FAIL  $message"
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
    puts "flat timing: FAIL, $failures failures"
    exit 1
  }
  puts "flat timing: PASS"
  exit 0
}

proc need_file {name} {
  set path [setting $name]
  if {$path ne "" && ![file exists $path]} {
    fail "$name: no file $path"
    return ""
  }
  return $path
}

set corner [setting MCE_FLAT_CORNER]
set libraries [setting MCE_LIBERTY]
set top_netlist [need_file MCE_FLAT_TOP_NETLIST]
set part_netlist [need_file MCE_FLAT_PART_NETLIST]
set top_spef [need_file MCE_FLAT_TOP_SPEF]
set part_spef [need_file MCE_FLAT_PART_SPEF]
set sdc_file [need_file MCE_FLAT_SDC]
if {$failures} {
  finish
}
puts "flat: $sdc_file at $corner"

# Read the libraries and both netlists
# Silence the warning that the kit's Liberty files raise for every timing group on an output pin.
suppress_msg 1212
foreach library $libraries {
  if {![file exists $library]} {
    fail "no Liberty file $library"
    finish
  }
  read_liberty $library
}
read_verilog $top_netlist
read_verilog $part_netlist
link_design mce_top
set partitions {u_part0 u_part1 u_part2 u_part3}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    fail "$instance is not linked to the partition netlist"
    finish
  }
}
puts "flat: linked mce_top with [llength $partitions] partitions"

# Read the parasitics of both levels, ahead of the constraints: the port budgets count from the
# registers' mean clock arrival, which is taken while the SDC is read
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $part_spef
}
puts "flat: parasitics read"

# Read the top's constraints as sign-off reads them
unset -nocomplain ::env(MCE_FLOW)
set ::clock_tree_built 1
read_sdc $sdc_file

# Bound the crossings inside each partition
# The top's constraints reach only its own synchronizers and handshakes. Repeat the partition's
# crossing bounds for each instance, with the names and values of its own constraints, and keep
# the two in step.
proc partition_crossings {instance link_clock} {
  set sync_inputs [get_pins -quiet "$instance/*.stage1\$_*/D $instance/*.stage1\[*/D"]
  if {![llength $sync_inputs]} {
    fail "$instance: no synchronizer first stage found"
    return
  }
  # Bound each first stage to one clk_core period.
  set_max_delay 940 -ignore_clock_latency -to $sync_inputs
  # Drop their hold check.
  set_false_path -hold -to $sync_inputs

  set link_registers {}
  foreach cell [all_registers -clock $link_clock -cells] {
    dict set link_registers [get_full_name $cell] 1
  }
  set outbound_words {}
  set inbound_words {}
  foreach cell [get_cells -quiet "$instance/*.storage\[* $instance/*.src_hold\[*"] {
    if {[dict exists $link_registers [get_full_name $cell]]} {
      lappend outbound_words $cell
    } else {
      lappend inbound_words $cell
    }
  }
  if {![llength $outbound_words] || ![llength $inbound_words]} {
    fail "$instance: crossing words not found"
    return
  }
  set core_data [all_registers -clock clk_core -data_pins]
  set link_data [all_registers -clock $link_clock -data_pins]
  # Bound the outbound words, read behind the synchronized write pointer.
  set_max_delay 940 -ignore_clock_latency -from $outbound_words -to $core_data
  # Drop their hold check.
  set_false_path -hold -from $outbound_words -to $core_data
  # Bound the inbound words and the configuration vector the same way.
  set_max_delay 940 -ignore_clock_latency -from $inbound_words -to $link_data
  # Drop their hold check.
  set_false_path -hold -from $inbound_words -to $link_data
  puts "flat: $instance crossings bounded, [llength $sync_inputs] first stages, [llength $outbound_words] outbound and [llength $inbound_words] inbound words"
}
foreach instance $partitions {
  regexp {[0-9]+$} $instance link
  partition_crossings $instance lclk$link
}
set_propagated_clock [all_clocks]

# Report setup and hold per path group
proc worst {group side} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc total_negative {group side} {
  set total 0.0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
foreach group [sta::path_group_names] {
  if {$group ni $groups} {
    lappend groups $group
  }
}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach group $groups {
    set slack [worst $group $side]
    if {$slack eq "" && [llength [get_clocks -quiet $group]]} {
      fail "$check $group holds no path"
      continue
    } elseif {$slack eq ""} {
      puts "flat: $check $group holds no path"
      continue
    }
    set message [format "%s %s WNS %.1f ps, TNS %.1f ps" $check $group $slack [total_negative $group $side]]
    if {$slack >= 0} {
      pass $message
    } else {
      fail $message
    }
  }
}

# List the worst paths across the partition boundary
set boundary [get_pins -quiet [lmap instance $partitions {string cat $instance /*}]]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set paths {}
  foreach path [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 \
                  -endpoint_path_count 1] {
    lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  if {![llength $paths]} {
    fail "no $check path crosses a partition boundary"
    continue
  }
  puts "flat: worst $check paths across a partition boundary"
  foreach entry [lrange [lsort -real -index 0 $paths] 0 9] {
    lassign $entry slack startpoint endpoint
    puts [format "flat:   %8.1f ps  %s -> %s" $slack $startpoint $endpoint]
  }
}

# Walk a clock from its die pin to the pins where it ends, across both levels
proc clock_sinks {source} {
  set sinks {}
  set seen {}
  set queue [list $source]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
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
      lappend sinks $pin
    }
    lappend queue {*}$next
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

# Check that a tree drives the sinks of a clock
proc has_tree {clock} {
  set loads {}
  foreach source [get_property $clock sources] {
    set edges [[lindex [$source vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        dict set loads [get_full_name [$edge to_pin]] 1
      }
    }
    $edges finish
  }
  if {[dict size $loads] > 8} {
    fail "clock [get_name $clock]: its pin drives [dict size $loads] loads directly, so no tree is built"
    return 0
  }
  return 1
}

# Sort a clock's sink arrivals by level, top or partition instance
proc arrivals_by_level {clock} {
  global partitions
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "clock [get_name $clock] has [llength $sources] sources, not one"
    return {}
  }
  set source [lindex $sources 0]

  set found {}
  set missing 0
  foreach pin [clock_sinks $source] {
    set time [arrival $pin]
    if {$time eq ""} {
      incr missing
      continue
    }
    set name [get_full_name $pin]
    set level top
    foreach instance $partitions {
      if {[string match $instance/* $name]} {
        set level $instance
      }
    }
    dict lappend found $level [list $time $name]
  }
  if {$missing} {
    fail "clock [get_name $clock]: $missing sinks have no clock arrival"
  }
  return $found
}

proc spread {entries} {
  set entries [lsort -real -index 0 $entries]
  lassign [lindex $entries 0] earliest first_pin
  lassign [lindex $entries end] latest last_pin
  return [list [expr {$latest - $earliest}] $earliest $latest $first_pin $last_pin]
}

# Check insertion delay and skew, limits in ps
set insertion_limit 595
set core_skew_limit 100
set link_skew_limit 80
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![has_tree $clock]} {
    continue
  }
  set levels [arrivals_by_level $clock]
  set all {}
  dict for {level entries} $levels {
    lappend all {*}$entries
    lassign [spread $entries] skew earliest latest
    puts [format "flat: clock %s, %d sinks in %s, %.1f to %.1f ps" $name [llength $entries] $level $earliest $latest]
  }
  if {![llength $all]} {
    fail "clock $name reaches no sink"
    continue
  }
  lassign [spread $all] skew earliest latest first_pin last_pin
  set message [format "clock %s insertion delay %.1f to %.1f ps (latest at %s)" $name $earliest $latest $last_pin]
  if {$latest <= $insertion_limit} {
    pass "$message, at most $insertion_limit"
  } else {
    fail "$message, above $insertion_limit"
  }

  # Check clk_core over both levels and each lclk within its partition
  if {$name eq "clk_core"} {
    set message [format "clk_core skew %.1f ps over both levels (%s to %s)" $skew $first_pin $last_pin]
    if {$skew <= $core_skew_limit} {
      pass "$message, at most $core_skew_limit"
    } else {
      fail "$message, above $core_skew_limit"
    }
  } elseif {[regexp {^lclk([0-9]+)$} $name match link]} {
    if {![dict exists $levels u_part$link]} {
      fail "$name reaches no sink in u_part$link"
      continue
    }
    lassign [spread [dict get $levels u_part$link]] skew earliest latest first_pin last_pin
    set message [format "%s skew %.1f ps within u_part%d (%s to %s)" $name $skew $link $first_pin $last_pin]
    if {$skew <= $link_skew_limit} {
      pass "$message, at most $link_skew_limit"
    } else {
      fail "$message, above $link_skew_limit"
    }
  }
}

finish

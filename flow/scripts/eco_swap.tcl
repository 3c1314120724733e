# Threshold voltage ECO on a routed database
#
# Runs in the ECO's own variant, beside eco_source.odb, .sdc and .spef (make top-eco-swap).
# Apart from the clock taps that MCE_ECO_CLOCK_RETAP moves and the buffers that MCE_ECO_CAP_BUFFER
# adds, whose nets are routed again, every change swaps a cell to another threshold voltage of the
# same footprint, so placement and the other wires stay as they are.

source $::env(SCRIPTS_DIR)/load.tcl

set source_spef $::env(RESULTS_DIR)/eco_source.spef
foreach path [list $::env(RESULTS_DIR)/eco_source.odb $source_spef] {
  if {![file exists $path]} {
    error "eco swap: $path is missing"
  }
}
load_design eco_source.odb eco_source.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Parasitics ahead of the constraints, as sign-off reads them, at each corner of the flow
proc swap_read_timing {spef} {
  set ::clock_tree_built 1
  sta::clear_sta
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(MCE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
}

# The stage's only changes of wires, each optional: late clock subtrees of each clock in
# MCE_ECO_CLOCK_RETAP (clock and margin in ps) move to a higher tap of their tree
# (clock_retap.tcl), and with MCE_ECO_CAP_BUFFER (a buffer cell) each output pin over its
# capacitance limit on the routed parasitics drives its loads through a new buffer
# (cap_buffer.tcl). Only the nets whose pins changed, and those of the new cells' neighbours,
# are routed again; the rest keep their wires, and the result is extracted for the swaps below.
set retap [env_var_exists_and_non_empty MCE_ECO_CLOCK_RETAP]
set cap_buffer [env_var_exists_and_non_empty MCE_ECO_CAP_BUFFER]
if {$retap || $cap_buffer} {
  source $::env(MCE_SCRIPTS)/clock_retap.tcl
  source $::env(MCE_SCRIPTS)/cap_buffer.tcl
  if {![grt::have_routes]} {
    error "eco swap: eco_source.odb has no global routes to route changed nets from"
  }
  swap_read_timing $source_spef
  set cap_pins {}
  if {$cap_buffer} {
    set cap_pins [cap_violators $::env(REPORTS_DIR)/eco_cap_before.rpt]
    puts "eco swap: [llength $cap_pins] output pins over their capacitance limit: [join $cap_pins {, }]"
  }
  # The global router's layers and capacities, as the flow sets them
  source $::env(FASTROUTE_TCL)
  source_step_tcl PRE GLOBAL_ROUTE
  global_route -start_incremental
  set changed_nets {}
  # The buffers first, while the parasitics are the extracted ones: insert_buffer stops
  # (EST-0104) once the retap has estimated them from placement
  if {[llength $cap_pins]} {
    remove_fillers
    lassign [buffer_cap_violators $cap_pins $::env(MCE_ECO_CAP_BUFFER)] added nets
    lappend changed_nets {*}$nets
    # Only the new buffers move while they are legalized
    set locked {}
    foreach inst [$block getInsts] {
      if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement -max_displacement {50 20}
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    filler_placement $::env(FILL_CELLS)
    global_connect
    lappend changed_nets {*}[neighbour_nets $added 1.0]
  }
  if {$retap} {
    foreach {clock margin} $::env(MCE_ECO_CLOCK_RETAP) {
      lappend changed_nets {*}[retap_late_subtrees $clock $margin]
    }
  }
  # Nets of the violations that the source's router left are routed again too
  source $::env(MCE_SCRIPTS)/drc_nets.tcl
  set drc_nets [drc_report_nets $::env(RESULTS_DIR)/eco_source_drc.rpt]
  puts "eco swap: [llength $drc_nets] nets of the source's routing violations"
  lappend changed_nets {*}$drc_nets
  set changed_nets [lsort -unique $changed_nets]
  foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  if {[llength $changed_nets]} {
    puts "eco swap: [llength $changed_nets] nets routed again\
      ([clock format [clock seconds] -format %H:%M:%S])"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    if {![design_is_routed]} {
      error "eco swap: the design has unrouted nets after its changes of wires"
    }
    # Violations that remain go on, as after the flow's own detailed route, to sign-off's
    # routing and DRC checks, which fail on them
    set violations [detailed_route_num_drvs]
    if {$violations} {
      puts "eco swap: WARNING $violations routing violations remain, listed in 5_route_drc_eco.rpt"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco_rewired.spef
    set source_spef $::env(RESULTS_DIR)/eco_rewired.spef
    puts "eco swap: changed nets routed and extracted ([clock format [clock seconds] -format %H:%M:%S])"
  }
}

swap_read_timing $source_spef

proc swap_report {stage} {
  puts "eco swap $stage: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    setup endpoints missed [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
}
swap_report before

# Balance each clock's late subtrees, then read the constraints again so that the port budgets
# count from the balanced tree's mean
source $::env(MCE_SCRIPTS)/clock_balance.tcl
set clock_cells [dict create]
foreach {clock margin} $::env(MCE_ECO_CLOCK_BALANCE) {
  balance_clock_latency $clock $margin
}
foreach clock [get_clocks *] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    continue
  }
  catch {
    lassign [clock_tree_cells [get_property $clock full_name]] order
    foreach name $order {
      dict set clock_cells $name 1
    }
  }
}
read_sdc $::env(MCE_SDC)
set_propagated_clock [all_clocks]
swap_report "clock balanced"
puts "eco swap: clock balance done at [clock format [clock seconds] -format %H:%M:%S]"

# Swap the LVT and RVT cells on the paths that miss setup to SLVT, worst paths first. A swap
# that leaves hold on any of the cell's pins below the floor is taken back, because a faster
# launch or data cell also shortens the hold paths through it.
set hold_floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
set rounds [expr {[info exists ::env(MCE_ECO_SWAP_ROUNDS)] ? $::env(MCE_ECO_SWAP_ROUNDS) : 6}]
set swapped 0
set reverted 0
for {set round 1} {$round <= $rounds} {incr round} {
  set picks [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 3000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {$pin instance} inst] || $inst eq "NULL" || $inst eq ""} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || $db_inst eq ""} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $clock_cells $name] || [dict exists $picks $name]} {
        continue
      }
      set master [$db_inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem old]} {
        continue
      }
      set target [$db findMaster "${stem}SL"]
      if {$target eq "NULL"} {
        continue
      }
      dict set picks $name [list $inst $master $target]
    }
  }
  if {![dict size $picks]} {
    puts "eco swap: round $round finds no cell left to swap"
    break
  }
  dict for {name pick} $picks {
    lassign $pick inst master target
    [sta::sta_to_db_inst $inst] swapMaster $target
  }
  set taken_back 0
  dict for {name pick} $picks {
    lassign $pick inst master target
    set worst 1e9
    foreach pin [get_pins -of_objects $inst] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst < $hold_floor} {
      [sta::sta_to_db_inst $inst] swapMaster $master
      incr taken_back
    }
  }
  incr swapped [expr {[dict size $picks] - $taken_back}]
  incr reverted $taken_back
  puts "eco swap: round $round swaps [dict size $picks] cells to SLVT and takes $taken_back back for hold\
    ([clock format [clock seconds] -format %H:%M:%S])"
  swap_report "round $round"
}
puts "eco swap: $swapped cells swapped to SLVT on setup paths, $reverted taken back for hold"

# Hold: the cells of each path that misses hold go to a slower threshold voltage (hold_swap.tcl)
source $::env(MCE_SCRIPTS)/hold_swap.tcl
set hold_rounds [expr {[info exists ::env(MCE_ECO_HOLD_ROUNDS)] ? $::env(MCE_ECO_HOLD_ROUNDS) : 3}]
hold_swap_rounds $source_spef $hold_rounds 0.0 $clock_cells

# Report from the parasitics and constraints read afresh, because the incremental timing after
# the swaps read far worse on r28 than a new session on the result (-1,098.8 against -47.4 ps)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_spef
}
read_sdc $::env(MCE_SDC)
set_propagated_clock [all_clocks]
swap_report after

# The finish step starts from the routed database
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

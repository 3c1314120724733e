# Constraints read again once parasitics are estimated

# The port budgets count from the register whose clock arrival lies nearest the mean, chosen as
# the SDC is read. Read without parasitics, the choice ignores the tree's wires. Where
# MCE_SDC_WITH_PARASITICS is set, the SDC is read a second time once the placement's parasitics
# are estimated, as sign-off reads it after its SPEF. On the top of r25 the budgets read before
# parasitics left 150 host inputs 27.2 ps short of hold at FF at sign-off, and the ECO's repair,
# which reads its SPEF first, closed them (top-route-14).
proc mce_read_sdc_with_parasitics {kind} {
  if {![env_var_equals MCE_SDC_WITH_PARASITICS 1]} {
    return
  }
  estimate_parasitics $kind
  set ::clock_tree_built 1
  array unset ::clock_arrival::chosen
  read_sdc $::env(MCE_SDC)
  set_propagated_clock [all_clocks]
  puts "constraints read again after estimate_parasitics $kind: [lsort [array names ::clock_arrival::chosen]]"
}

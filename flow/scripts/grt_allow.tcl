# Overflow allowed in the incremental routes too
#
# Where GLOBAL_ROUTE_ARGS holds -allow_congestion, every 'global_route -end_incremental' of the
# session gets it as well: the flow's global route step routes incrementally again after its
# power recovery, and the repairs and ECOs after it, and each of those would otherwise stop with
# GRT-0116 on the few GCells that the first route left a track over (r33, top-route-21).
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] &&
    [lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0 &&
    [info commands ::mce_global_route_stock] eq ""} {
  rename ::global_route ::mce_global_route_stock
  proc ::global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::mce_global_route_stock {*}$args]
  }
  puts "grt allow: incremental global routes may end with overflow"
}

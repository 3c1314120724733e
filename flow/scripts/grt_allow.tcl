# The incremental routes of the repairs and ECOs may end with overflow where the flow's global
# route may (-allow_congestion in GLOBAL_ROUTE_ARGS)
proc mce_grt_allow_congestion {} {
  if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] &&
      [lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0} {
    return -allow_congestion
  }
  return {}
}

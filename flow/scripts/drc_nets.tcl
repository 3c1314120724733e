# Signal nets that the detailed router's violation report names
proc drc_report_nets {path} {
  set block [ord::get_db_block]
  set report [open $path]
  set nets {}
  while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        close $report
        error "drc nets: $path names $name, which is not a net"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  close $report
  return [lsort -unique $nets]
}

# Synthesis with equal registers kept apart

# Yosys merges registers that load the same value, and the comparison with the RTL then finds no
# partner for the merged ones. Its opt passes keep flip-flops apart with -keepdc, since no register
# here has an initial value. These procedures are defined before the flow's preamble imports
# Yosys's commands, which leaves existing commands alone, and the flow's script then runs as it is.
proc opt {args} {
  yosys opt -keepdc {*}$args
}

proc opt_merge {args} {
  yosys opt_merge -keepdc {*}$args
}

# Run synth's steps by label, as Yosys 0.69 lists them, with each opt step through the above
proc synth {args} {
  set top ""
  set flatten 0
  set range ":"
  set maps {}
  while {[llength $args]} {
    set args [lassign $args option]
    switch -- $option {
      -top {
        set args [lassign $args top]
      }
      -flatten {
        set flatten 1
      }
      -run {
        set args [lassign $args range]
      }
      -extra-map {
        set args [lassign $args map]
        lappend maps -map $map
      }
      default {
        error "synth_keep_registers: option $option of synth is not handled"
      }
    }
  }
  set labels {begin coarse fine check}
  lassign [split $range :] from to
  if {$from eq ""} {
    set from begin
  }
  set first [lsearch -exact $labels $from]
  set last [expr {$to eq "" ? [llength $labels] : [lsearch -exact $labels $to]}]
  if {$first < 0 || $last < 0} {
    error "synth_keep_registers: unknown label in -run $range"
  }
  foreach label [lrange $labels $first [expr {$last - 1}]] {
    puts "synth_keep_registers: $label"
    switch -- $label {
      begin {
        if {$top ne ""} {
          yosys hierarchy -check -top $top
        } else {
          yosys hierarchy -check -auto-top
        }
      }
      coarse {
        yosys proc
        yosys check
        if {$flatten} {
          yosys flatten
        }
        yosys opt_expr
        yosys opt_clean
        yosys check
        opt -nodffe -nosdff
        yosys fsm
        opt
        yosys wreduce
        yosys peepopt
        yosys opt_clean
        yosys alumacc
        yosys share
        opt
        yosys memory -nomap
        yosys opt_clean
      }
      fine {
        opt -fast -full
        yosys memory_map
        opt -full
        if {[llength $maps]} {
          yosys techmap -map +/techmap.v {*}$maps
        } else {
          yosys techmap
        }
        opt -fast
        yosys abc
        opt -fast
      }
      check {
        yosys hierarchy -check
        yosys stat
        yosys check
      }
    }
  }
}

source $::env(SCRIPTS_DIR)/synth.tcl

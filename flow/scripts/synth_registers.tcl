# Synthesis with registers kept apart

# Yosys merges flip-flops that load the same value, and the copies then lose their RTL names, which
# breaks the register pairing of the comparison with the RTL. Only the merging of flip-flops is
# stopped here: opt_merge -keepdc leaves every flip-flop alone, since none has an initial value, and
# wreduce skips flip-flops, whose sign-extended bits it would otherwise fold. The other opt passes
# run as in the stock script. These procedures are defined before the flow's preamble imports
# Yosys's commands, which leaves existing commands alone, and the stock script then runs as it is.

# Run opt's passes in its own order
proc opt {args} {
  set fast 0
  set full 0
  set noff 0
  set expr_args {}
  set merge_args {-keepdc}
  set reduce_args {}
  set dff_args {}
  set clean_args {}
  foreach option $args {
    switch -- $option {
      -fast { set fast 1 }
      -full {
        set full 1
        lappend expr_args -full
        lappend reduce_args -full
      }
      -purge { lappend clean_args -purge }
      -noff { set noff 1 }
      -mux_undef - -mux_bool - -undriven - -noclkinv - -fine { lappend expr_args $option }
      -keepdc {
        lappend expr_args -keepdc
        lappend dff_args -keepdc
      }
      -nodffe - -nosdff - -sat { lappend dff_args $option }
      -share_all { lappend merge_args -share_all }
      default { error "synth_registers: option $option of opt is not handled" }
    }
  }

  if {$fast} {
    while 1 {
      yosys opt_expr {*}$expr_args
      yosys opt_merge {*}$merge_args
      yosys scratchpad -unset opt.did_something
      if {!$noff} {
        yosys opt_dff {*}$dff_args
      }
      if {![changed]} {
        break
      }
      yosys opt_clean {*}$clean_args
    }
    yosys opt_clean {*}$clean_args
    return
  }

  yosys opt_expr {*}$expr_args
  yosys opt_merge -nomux {*}$merge_args
  while 1 {
    yosys scratchpad -unset opt.did_something
    yosys opt_muxtree
    yosys opt_reduce {*}$reduce_args
    yosys opt_merge {*}$merge_args
    if {$full} {
      yosys opt_share
    }
    if {!$noff} {
      yosys opt_dff {*}$dff_args
    }
    yosys opt_clean {*}$clean_args
    yosys opt_expr {*}$expr_args
    if {![changed]} {
      break
    }
  }
}

# Tell whether the last opt passes changed the design
proc changed {} {
  set flag [yosys tee -q -s result.string scratchpad -get opt.did_something]
  return [string match true* [string trim $flag]]
}

# Run synth's steps by label, as Yosys 0.69 lists them
proc synth {args} {
  set top {}
  set flatten 0
  set range :
  set maps {}
  while {[llength $args]} {
    set args [lassign $args option]
    switch -- $option {
      -top { set args [lassign $args top] }
      -flatten { set flatten 1 }
      -run { set args [lassign $args range] }
      -extra-map {
        set args [lassign $args map]
        lappend maps -map $map
      }
      default { error "synth_registers: option $option of synth is not handled" }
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
    error "synth_registers: unknown label in -run $range"
  }

  foreach label [lrange $labels $first [expr {$last - 1}]] {
    puts "synth_registers: $label"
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
        yosys wreduce t:\$*dff* %n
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

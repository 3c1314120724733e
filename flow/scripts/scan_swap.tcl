# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net, which the clock gates already load
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Replace each DFFHQN by the SDFH of the same drive and flavour, keeping its name
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name match drive flavour]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

puts "scan: swapped $swapped flops to SDFH"
foreach entry $kept {
  puts "scan: left without scan $entry"
}

# Read the constraints again. The timer drops exceptions whose pins were on the replaced cells, so
# without this the flow would carry on with the crossing bounds emptied.
sta::clear_sta
read_sdc $::env(MCE_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
puts "scan: constraints read again from $::env(MCE_SDC)"

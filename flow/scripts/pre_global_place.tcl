# Before global placement: padding of cells with many pins, then the placement relief
source $::env(MCE_SCRIPTS)/place_padding.tcl
source $::env(MCE_SCRIPTS)/place_relief.tcl

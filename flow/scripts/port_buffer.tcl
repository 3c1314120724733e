# A buffer of its own for an input port
#
# Puts a buffer named NAME of MASTER at the port's pin, moved inside the core,
# and hands it all that the port's net drove, so that the port drives only the
# buffer. Returns the buffer's output net. Detailed placement legalizes the
# buffer later.
proc buffer_input_port {block bterm master name} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "port buffer: [$bterm getName] has no net"
  }
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

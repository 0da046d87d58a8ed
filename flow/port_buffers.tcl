# Port buffers

# Put a buffer between a port and its logic
# The flow's buffer_ports leaves out inputs under case analysis (scan_en, test_mode) and ports that are
# unconnected or tied until the chains are stitched (scan_in, scan_out), so these get theirs here. An
# input port's loads move behind the buffer. An output port takes the buffer's output, and the buffer
# takes the net that drove the port.
proc buffer_port {name master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Port buffer: no port $name"
  }
  set label [string map {[ _ ] ""} $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${label}_port"]
    $bterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "port_buffer_$label"]
  set buffered [odb::dbNet_create $block "${label}_buffered"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
  } else {
    $bterm disconnect
    $bterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
  }

  place_at_pin $buffer $bterm
  return $buffered
}

# Start a cell at a pin, inside the core
# Legalization moves it to the nearest free site.
proc place_at_pin {inst bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

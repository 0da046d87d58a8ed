# After global placement

# Centre the root clock gates, buffer the test ports, place the output buffers, then stitch the scan chains
source flow/clock_gates.tcl
source flow/port_buffers.tcl
buffer_port scan_en sg13g2_buf_4
buffer_port test_mode sg13g2_buf_4

# Put each output port's buffer at its pin
# The placer leaves a port buffer anywhere on the straight line between its driver and the pin, since
# both its nets have two pins. The gate_extract buffer came to rest 970 um from its pin, and the
# Liberty views, which have no wire model, then gave the port's transition 23 ps away from the block's
# (run r28). At the pin, the buffer drives a short wire, and the long one lies inside the arc's delay.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match output* [[$driver getInst] getName]]
      && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    place_at_pin [$driver getInst] $bterm
    incr moved
  }
}
puts "Placed $moved output port buffers at their pins"
source flow/scan_chains.tcl
global_connect

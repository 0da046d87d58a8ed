# Reset clear delay

# Delay the clears of the acquisition and link domains
# The raw domain reset must reach its assertion synchronizer no later than the domain's clears, through
# clear-to-Q arcs, reach the crossing write stage or the receive parser's capture stage (make
# check-reset-order). The timer leaves those arcs out, so repair never sees this order. Delay cells
# between each release replica and the gate that makes the domain's clear hold it instead, without
# touching a data path or a clock. Each sg13g2_dlygate4sd3_1 adds about 0.25 ns at the fast corner.
# Three took the link order there from -0.27 to +0.46 ns on the routed base, and one took the
# acquisition order from +0.11 to +0.35 ns. The core reset gets none, because its release must fit one
# core cycle.
set delay_cell sg13g2_dlygate4sd3_1
set delay_cells 0
foreach {domain cells} {acq 1 link 3} {
  set replica [get_cells -quiet u_rst_$domain/g_replica*replica_n*]
  if {[llength $replica] != 1} {
    error "Found [llength $replica] release replicas of the $domain reset, expected one"
  }

  # Find the clear side of the replica
  # The scan input that the replica's output also drives keeps its wire.
  set output [get_pins -of_objects $replica -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] \
    -filter "direction == input && lib_pin_name != SCD"]
  if {[llength $loads] == 0} {
    error "The $domain reset's release replica drives no clear"
  }

  # Insert the chain beside the first load
  # The cells are not marked dont_touch, because global_connect skips such cells and left their supply
  # pins open. The nets take a prefix of their own, because the sign-off extraction check took a net
  # named like a delay cell for an unextracted one.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]]
  set location [lmap coordinate [$inst getLocation] {expr {double($coordinate) / $dbu}}]
  for {set i 0} {$i < $cells} {incr i} {
    insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $location \
      -buffer_name reset_delay_${domain}_ -net_name reset_delayed_${domain}_
    incr delay_cells
  }
  puts "Delayed the $domain clears by $cells $delay_cell at [get_full_name $replica]"
}

# Connect the delay cells' supplies
global_connect
puts "Put $delay_cells delay cells on the reset clears"

# Planted fault: the link capture stage is clocked 3 ns late

# Delay the clock wire into every capture flip-flop
# The clears can then reach the stage's data pins before its edge while the synchronizer keeps its own
# clock, so only the clear side of the link order fails.
set capture [get_pins {
  u_link/u_rx_parser/complete_q*/CLK
  u_link/u_rx_parser/errors_q*/CLK
  u_link/u_rx_parser/opcode_q*/CLK
  u_link/u_rx_parser/operand_q*/CLK
  u_link/u_rx_parser/commit_payload*/CLK
}]
foreach pin $capture {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -net -from $driver -to $pin 3.0
}
puts "Delayed the clock of [llength $capture] capture flip-flops by 3.0 ns"

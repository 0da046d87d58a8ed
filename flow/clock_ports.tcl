# Clock port buffers

# Drive each clock trunk from a buffer at its pin
# The builder puts the first buffer of a domain beside its root gate, so the port's driver, a
# sg13g2_buf_4 by the port budgets, charges the whole trunk from the pin: 1,420 um for clk_core, where
# the first buffer saw 0.30 ns of slew and its output came 0.47 ns after the edge at global route
# (run r24). A sg13g2_buf_8 at the pin drives the trunk instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach clock [get_clocks *] {
  set port [get_name [lindex [get_property $clock sources] 0]]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [get_pins [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x $y] \
    -buffer_name clkbuf_port_ -net_name clknet_port_]
  set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
  [sta::sta_to_db_net $output] setSigType CLOCK
  incr port_buffers
}
puts "Put $port_buffers buffers at the clock pins"

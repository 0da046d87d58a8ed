# One leaf buffer below each register gate

# Replace the builder's tree below each register gate by one leaf buffer
# The builder roots a tree of its own in every gated net, even one of eight registers beside its gate,
# two or three levels of sg13g2_buf_8. A register gate, below which only buffers and registers hang,
# drives one leaf buffer at the centre of its group instead. The gate alone would break the clock slew
# bar of 150 ps at the typical corner on eight registers. A root gate, clocked from its port through
# buffers only, keeps its tree.
source flow/clock_groups.tcl
set block [ord::get_db_block]
set leaf_buffer $::env(CLOCK_LEAF_BUFFER)
set dbu [$block getDbUnitsPerMicron]
set unbuffered 0
set leaves 0
set gate_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set buffers {}
  set pending [list $net]
  set root 0
  while {[llength $pending]} {
    set pending [lassign $pending below]
    foreach iterm [$below getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set cell [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $cell]} {
        lappend buffers $load
        lappend pending [[$load findITerm X] getNet]
      } elseif {$cell eq "sg13g2_slgcp_1" || [[$load getMaster] isBlock]} {
        set root 1
      }
    }
  }
  if {$root || [llength $buffers] == 0 && [llength [$net getITerms]] <= 1} {
    continue
  }
  foreach buffer $buffers {
    set output_net [[$buffer findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    incr unbuffered
  }
  lappend gate_nets $net
}
estimate_parasitics -placement

# Put one leaf buffer at the centre of each gate's registers
foreach net $gate_nets {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [get_pins [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]]
  }
  lassign [group_centre $points] x y
  set buffer [insert_buffer -buffer_cell $leaf_buffer -load_pins [lmap point $points {lindex $point 2}] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_gate_ -net_name clknet_gate_]
  set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
  [sta::sta_to_db_net $output] setSigType CLOCK
  incr leaves
}
puts "Took $unbuffered buffers out below the register gates, and gave [llength $gate_nets] gates $leaves leaf buffers"

# Sparse and wide clock nets

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diameter [expr {$::env(CLOCK_LEAF_DIAMETER) * $dbu}]
set leaf_buffer $::env(CLOCK_LEAF_BUFFER)
source flow/clock_groups.tcl

# Split a group of pins across its longer side until each part fits the diameter
proc split_by_location {points diameter} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $diameter} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $diameter] \
    [split_by_location [lrange $sorted $half end] $diameter]]
}

# Collect the clock nets that drive registers
# The tree builder clusters registers by location only on nets of 200 registers or more, so on a
# sparse domain or a small gated branch one leaf of its H-tree can drive registers hundreds of um
# apart over one wire. A register that no cluster took hangs on an H-tree net beside leaf buffers.
set register_nets {}
set pending {}
foreach clock [get_clocks *] {
  lappend pending [[$block findBTerm [get_name [lindex [get_property $clock sources] 0]]] getNet]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    } elseif {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
      lappend registers $iterm
    } else {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {[llength $registers] > 0} {
    lappend register_nets [list $net $registers]
  }
}

# Give each group of nearby registers its own leaf buffer
# The builder's own clusters, with their buffer, span up to about one and a half diameters
# (half-perimeter). A net whose driver and registers span more than two keeps its driver, which then
# drives one leaf buffer at the centre of each group of its registers that fits the diameter.
set split_nets 0
set added 0
foreach entry $register_nets {
  lassign $entry net registers
  set points {}
  foreach iterm $registers {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
      [tcl::mathfunc::min {*}$ys] <= 2 * $diameter} {
    continue
  }
  set groups [split_by_location $points $diameter]
  foreach group $groups {
    set x [expr {([tcl::mathfunc::min {*}[lmap point $group {lindex $point 0}]] + \
      [tcl::mathfunc::max {*}[lmap point $group {lindex $point 0}]]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}[lmap point $group {lindex $point 1}]] + \
      [tcl::mathfunc::max {*}[lmap point $group {lindex $point 1}]]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell $leaf_buffer -load_pins [lmap point $group {lindex $point 2}] \
      -location [list $x $y] -buffer_name clkbuf_split_ -net_name clknet_split_]
    set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
    [sta::sta_to_db_net $output] setSigType CLOCK
    incr added
  }
  incr split_nets
}
puts "Split the registers of $split_nets clock nets onto $added $leaf_buffer"

# Split the clock nets over the fanout limit
# Below a register gate the builder can root the gated tree in one buffer that drives 16 or 32 leaf
# buffers, twice or four times the Liberty fanout limit of 8. Such a net drives one buffer of its own
# kind at the centre of each group of up to eight loads, split by location.
set fanout_limit 8
set wide_nets 0
set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  set driver [$net getFirstOutput]
  if {[llength $loads] <= $fanout_limit || $driver eq "NULL"} {
    continue
  }
  set cell [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $cell]} {
    set cell $leaf_buffer
  }
  set points {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [get_pins [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]]
  }
  foreach group [split_by_count $points $fanout_limit] {
    set x [expr {([tcl::mathfunc::min {*}[lmap point $group {lindex $point 0}]] + \
      [tcl::mathfunc::max {*}[lmap point $group {lindex $point 0}]]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}[lmap point $group {lindex $point 1}]] + \
      [tcl::mathfunc::max {*}[lmap point $group {lindex $point 1}]]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap point $group {lindex $point 2}] \
      -location [list $x $y] -buffer_name clkbuf_fanout_ -net_name clknet_fanout_]
    set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
    [sta::sta_to_db_net $output] setSigType CLOCK
    incr fanout_buffers
  }
  incr wide_nets
}
puts "Split $wide_nets clock nets over the fanout limit with $fanout_buffers buffers"

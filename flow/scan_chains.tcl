# Scan chain stitching

set block [ord::get_db_block]

# Clock port of a clock pin, through buffers, inverters and clock gates
proc scan_clock_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Driver of a net through buffers and inverters: a port name, a driving instance or nothing
proc scan_driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return {none ""}
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none ""}
}

# Collect the scan flip-flops by domain
# The free-running flip-flops of a domain (synchronizers, reset and stop control) join its chains with
# the gated ones, since both hang below the same clock port and test_mode opens the gate while shifting.
set ::scan_clocks {}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [scan_clock_of [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "Scan flip-flop [$inst getName] has no clock port"
  }
  dict set ::scan_clocks $inst $clock
  dict lappend flops $clock $inst
}

# Whether a net reaches an output port, through buffers and inverters
# The port buffers stand between an output register and its port.
proc scan_drives_port {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      }
    }
  }
  return 0
}

# Flip-flops that must not end a chain
# A synchronizer's first stage may feed only its second stage, so it never drives scan_out. Such a stage
# is recognised by its D from a port, a tie cell or a flip-flop of another clock, and by the wrapper names.
# A flip-flop that already drives an output port, directly or through the port buffers, is left out too.
proc scan_can_end {inst} {
  if {[regexp {sync|meta|u_rst_|u_por_} [$inst getName]]} {
    return 0
  }
  if {[scan_drives_port [[$inst findITerm Q] getNet]]} {
    return 0
  }
  lassign [scan_driver_of [[$inst findITerm D] getNet]] kind source
  if {$kind ne "inst"} {
    return 0
  }
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 0
  }

  # End only on a flip-flop that a reset clears
  # scan_out shows the last flip-flop in functional mode too, and one without a reset leaves it unknown
  # after reset until its data is written.
  lassign [scan_driver_of [[$inst findITerm RESET_B] getNet]] kind reset_source
  if {$kind eq "inst" && [string match sg13g2_tie* [[$reset_source getMaster] getName]]} {
    return 0
  }
  if {[dict exists $::scan_clocks $source] && [dict get $::scan_clocks $source] ne [dict get $::scan_clocks $inst]} {
    return 0
  }
  return 1
}

# Order flip-flops along horizontal bands, alternating direction
# The band height follows the flip-flops' density, so that a band holds a few of them across its height.
proc scan_order {insts} {
  set lx 1e12
  set ly 1e12
  set ux -1e12
  set uy -1e12
  set placed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
    set lx [expr {min($lx, $x)}]
    set ly [expr {min($ly, $y)}]
    set ux [expr {max($ux, $x)}]
    set uy [expr {max($uy, $y)}]
  }
  set band [expr {max(1.0, sqrt(2.0 * ($ux - $lx + 1) * ($uy - $ly + 1) / max(1, [llength $insts])))}]
  set keyed {}
  foreach entry $placed {
    lassign $entry inst x y
    set row [expr {int(($y - $ly) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Chains of each domain
set plan {clk_core {0 1 2 3 4} clk_acq 5 clk_gate 6 clk_link 7}
if {[lsort [dict keys $flops]] ne [lsort [dict keys $plan]]} {
  error "Scan flip-flops on clocks [dict keys $flops], expected [dict keys $plan]"
}

foreach {clock chains} $plan {
  set ordered [scan_order [dict get $flops $clock]]
  set total [llength $ordered]
  set count [llength $chains]
  set start 0
  foreach chain $chains {
    set end [expr {($chain - [lindex $chains 0] + 1) * $total / $count}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # Move a flip-flop that may end the chain to its end
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && ![scan_can_end [lindex $members $last]]} {
      incr last -1
    }
    if {$last < 0} {
      error "Chain $chain on $clock has no flip-flop that may end it"
    }
    set tail [lindex $members $last]
    set members [concat [lreplace $members $last $last] [list $tail]]

    # Connect scan_in, each flip-flop's scan input to the previous output, and the last output to scan_out
    # Both scan ports get a buffer, since the flow's port buffering ran while they were still unconnected.
    set previous [buffer_port "scan_in\[$chain\]" sg13g2_buf_2]
    foreach inst $members {
      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # Replace the RTL's tie on scan_out
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
      $port disconnect
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1
            && [llength [$tie_net getBTerms]] == 0} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
    $port connect $previous
    buffer_port "scan_out\[$chain\]" sg13g2_buf_2
    puts [format "Scan chain %d on %s: %d flip-flops, %s to %s" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [$tail getName]]
  }
}

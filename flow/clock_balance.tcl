# Clock tree balance

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Register clock pins and the domain of each
# Each pin is found by walking down from its clock port, through buffers and clock gates.
set ::clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set ::clock_pins [sta::sta_to_db_pin $pin] $pin
}
set domain_pins {}
foreach clock [get_clocks *] {
  set port [get_name [lindex [get_property $clock sources] 0]]
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[dict exists $::clock_pins $iterm]} {
        dict lappend domain_pins $port [dict get $::clock_pins $iterm]
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Delay buffers on the clock path of a register pin, nearest the register first
proc delay_buffers_above {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match *delaybuf_* [$inst getName]]} {
      lappend found $inst
    }
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $found
}

# Register pins below an instance of the tree
proc register_pins_below {inst} {
  set found {}
  set pending {}
  foreach output [$inst getITerms] {
    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[dict exists $::clock_pins $iterm]} {
        lappend found $iterm
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Take a buffer out and join its loads to its input net
proc remove_clock_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Trim each domain from its latest register down
# The tree builder pads every branch to the latency that it predicts for the deepest one. Below the
# register clock gates its prediction runs longer than the timer's, so the padding, not a real branch,
# sets the insertion delay. Each round takes out a delay buffer above the latest register, as long
# as that raises neither the domain's latest arrival nor its skew, so branches that end level are
# lowered one after the other. Of the buffers on the latest register's path, the one that leaves the
# lowest latest arrival is taken. A branch whose latest register has no delay buffer above it is the
# deepest one, and ends the trimming.
set removed 0
dict for {port pins} $domain_pins {
  set rounds 0
  while {$rounds < 100} {
    estimate_parasitics -placement
    set latest_pin ""
    set latest -1e9
    set earliest 1e9
    set arrival {}
    foreach pin $pins {
      set time [get_property $pin arrival_max_rise]
      dict set arrival [sta::sta_to_db_pin $pin] $time
      if {$time > $latest} {
        set latest $time
        set latest_pin $pin
      }
      set earliest [expr {min($earliest, $time)}]
    }
    set buffers [delay_buffers_above [sta::sta_to_db_pin $latest_pin]]
    puts [format "  %s %.3f ns, %d delay buffers above" [get_full_name $latest_pin] $latest [llength $buffers]]
    if {[llength $buffers] == 0} {
      break
    }

    # Predict the domain's arrivals without each buffer and keep the best
    set best ""
    set best_latest [expr {$latest + 0.001}]
    foreach buffer $buffers {
      set name [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} [$buffer getName]]
      set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      set below {}
      foreach iterm [register_pins_below $buffer] {
        dict set below $iterm 1
      }
      set new_latest -1e9
      set new_earliest 1e9
      dict for {iterm time} $arrival {
        if {[dict exists $below $iterm]} {
          set time [expr {$time - $delay}]
        }
        set new_latest [expr {max($new_latest, $time)}]
        set new_earliest [expr {min($new_earliest, $time)}]
      }
      if {$new_latest < $best_latest && $new_latest - $new_earliest <= $latest - $earliest} {
        set best $buffer
        set best_latest $new_latest
      }
    }
    if {$best eq ""} {
      break
    }
    set buffer $best
    remove_clock_buffer $buffer
    incr removed
    incr rounds
  }
  puts [format "Clock %s: latest register %.3f ns, skew %.3f ns after %d delay buffers out" \
    $port $latest [expr {$latest - $earliest}] $rounds]
}
puts "Removed $removed clock delay buffers"

# Clock tree skew and insertion delay

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "4_cts"}]

# Limits per domain
# SKEW_LIMIT and INSERTION_LIMIT can tighten them, never loosen them.
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? min($::env(SKEW_LIMIT), 0.6) : 0.6}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? min($::env(INSERTION_LIMIT), 2.7) : 2.7}]
set corner slow

# Load the stage with propagated clocks
# The routed stage reads its extracted parasitics, the global-route stage estimates wires from its
# routes, and earlier stages from the placement.
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
  set parasitics "extracted parasitics"
} elseif {[string match 5_*grt $stage]} {
  estimate_parasitics -global_routing
  set parasitics "global-route parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
sta::worst_slack_cmd max

# Late arrival of the rising clock at a pin, by clock, at one corner
# Each path's tag names its corner and clock, and the clock's edge time is taken off to leave the latency.
proc arrivals {pin corner} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} {
      continue
    }
    if {$path_corner ne $corner} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# Collect the arrival at every register clock pin
# The memories are sinks of their domain and are judged with its registers. Their clock pins are also
# kept apart, because the tree builder balances them on a macro tree of its own and the records quote
# them separately.
set arrivals {registers {} memories {}}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set kind [expr {[string match RM_IHPSG13_* [[[$pin instance] cell] name]] ? "memories" : "registers"}]
  set found [arrivals $pin $corner]
  if {[dict size $found] == 0} {
    incr unclocked
    puts "No propagated arrival at [get_full_name $pin]"
  }
  dict for {clock time} $found {
    dict update arrivals $kind pins {
      dict lappend pins $clock $time
    }
  }
}

# Check that every memory clock pin was collected
set memory_pins 0
foreach inst [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      incr memory_pins
    }
  }
}
set memory_arrivals 0
dict for {clock times} [dict get $arrivals memories] {
  incr memory_arrivals [llength $times]
}
puts "Memory clock pins: $memory_pins in the netlist, $memory_arrivals with a propagated arrival"

# Earliest, latest and spread of arrivals in ns
proc spread {times} {
  set low [expr {[tcl::mathfunc::min {*}$times] * 1e9}]
  set high [expr {[tcl::mathfunc::max {*}$times] * 1e9}]
  return [list $low $high [expr {$high - $low}]]
}

# Judge each clock over its registers and memories
puts "Clock tree of $stage at the $corner corner, $parasitics"
set failures 0
set registers [dict get $arrivals registers]
set memories [dict get $arrivals memories]
set clocks [lsort -unique [concat [dict keys $registers] [dict keys $memories]]]
foreach clock $clocks {
  set register_times [expr {[dict exists $registers $clock] ? [dict get $registers $clock] : {}}]
  set memory_times [expr {[dict exists $memories $clock] ? [dict get $memories $clock] : {}}]
  lassign [spread [concat $register_times $memory_times]] low insertion skew
  set verdict [expr {$skew <= $skew_limit && $insertion <= $insertion_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %-9s %5d sinks      skew %.3f ns (limit %.2f)  insertion %.3f ns (limit %.2f)  earliest %.3f ns" \
    $verdict $clock [expr {[llength $register_times] + [llength $memory_times]}] $skew $skew_limit \
    $insertion $insertion_limit $low]

  # Print the registers and memories apart
  set line [format "     %-9s %5d registers" $clock [llength $register_times]]
  if {[llength $register_times] > 0} {
    lassign [spread $register_times] low high skew
    append line [format "  skew %.3f ns  insertion %.3f ns  earliest %.3f ns" $skew $high $low]
  }
  append line [format ", %d memories" [llength $memory_times]]
  if {[llength $memory_times] > 0} {
    lassign [spread $memory_times] low high
    append line [format "  arrival %.3f to %.3f ns" $low $high]
  }
  puts $line
}

# Fail on sinks that could not be judged
if {[llength $clocks] == 0} {
  puts "FAIL no register clock pin has a propagated arrival at the $corner corner"
  incr failures
}
if {$unclocked > 0} {
  puts "FAIL $unclocked clock pins without a propagated arrival at the $corner corner"
  incr failures
}
if {$memory_pins == 0 || $memory_arrivals != $memory_pins} {
  puts "FAIL $memory_arrivals memory clock pin arrivals for $memory_pins memory clock pins"
  incr failures
}

puts "report_clock_tree: $failures failed"
exit [expr {$failures > 0}]

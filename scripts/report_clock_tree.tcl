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
# Memories are reported apart, because the tree builder balances them on a macro tree of their own.
set registers {}
set memories {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set kind [expr {[string match RM_IHPSG13_* [[$inst cell] name]] ? "memories" : "registers"}]
  dict for {clock time} [arrivals $pin $corner] {
    dict lappend $kind $clock $time
  }
}

# Judge each clock
puts "Clock tree of $stage at the $corner corner, $parasitics"
set failures 0
foreach clock [lsort [dict keys $registers]] {
  set times [dict get $registers $clock]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set skew [expr {($high - $low) * 1e9}]
  set insertion [expr {$high * 1e9}]
  set verdict [expr {$skew <= $skew_limit && $insertion <= $insertion_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %-9s %5d registers  skew %.3f ns (limit %.2f)  insertion %.3f ns (limit %.2f)  earliest %.3f ns" \
    $verdict $clock [llength $times] $skew $skew_limit $insertion $insertion_limit [expr {$low * 1e9}]]
  if {[dict exists $memories $clock]} {
    set times [dict get $memories $clock]
    puts [format "     %-9s %5d memories   arrival %.3f to %.3f ns" $clock [llength $times] \
      [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
  }
}
if {[dict size $registers] == 0} {
  puts "FAIL no register clock pin has a propagated arrival at the $corner corner"
  incr failures
}

puts "report_clock_tree: $failures failed"
exit [expr {$failures > 0}]

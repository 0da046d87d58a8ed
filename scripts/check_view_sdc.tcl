# Resolved constraints against their source

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set resolved $::env(VIEW_SDC)
set figures $::env(VIEW_FIGURES)
set tolerance 0.005

# Read the hand-off netlist and the corner's parasitics
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_verilog $views/vostok_dcv.v
link_design vostok_dcv
read_spef $views/vostok_dcv_$corner.spef

# Proc to report the worst setup and hold slack
proc worst_slacks {} {
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  return [lmap side {max min} {sta::time_sta_ui [sta::worst_slack_cmd $side]}]
}

# Time the source constraints
# This session takes the source's figures, and a session of its own reads the resolved file, so
# that nothing from the sign-off command's procedures is loaded there.
if {$::env(VIEW_ROLE) eq "source"} {
  puts "Timing constraints/$mode.sdc at the $corner corner"
  set ::clock_tree_built 1
  source constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set output [open $figures w]
  puts $output [worst_slacks]
  close $output
  exit
}

# Time the resolved constraints
puts "Timing $resolved at the $corner corner"
set input [open $resolved]
if {[regexp -line {^\s*source\s.*$} [read $input] line]} {
  error "$resolved still sources a file: $line"
}
close $input
read_sdc $resolved
if {[info commands at_mean_arrival] ne ""} {
  error "at_mean_arrival is defined in the session that reads $resolved"
}
lassign [worst_slacks] setup hold

# Compare with the source
set input [open $figures]
lassign [read $input] source_setup source_hold
close $input
set failed 0
foreach check {setup hold} resolved_slack [list $setup $hold] source_slack [list $source_setup $source_hold] {
  set difference [expr {abs($resolved_slack - $source_slack)}]
  set verdict [expr {$difference <= $tolerance ? "PASS" : "FAIL"}]
  puts [format "%s %s %s at %s: resolved %.4f ns, source %.4f ns, difference %.4f ns" \
    $verdict $mode $check $corner $resolved_slack $source_slack $difference]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
}
exit $failed

# Placed timing summary

# Load a placed stage with the flow's corners and estimate its wires
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
if {[string match 5_*grt $stage]} {
  estimate_parasitics -global_routing
  set parasitics "global-route parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# Report the worst slack of each path group at each corner
puts "Timing of $stage, $parasitics"
foreach name [sta::scenes] {
  foreach group {clk_core clk_acq clk_gate clk_link asynchronous} {
    set result {}
    foreach delay {max min} {
      set paths [find_timing_paths -scenes $name -path_group $group -path_delay $delay -group_path_count 1]
      lappend result [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts [format "TIMING %-5s %-13s setup %8s  hold %8s" $name $group {*}$result]
  }
}

# Show the worst setup paths of the slow corner
report_checks -path_delay max -group_path_count 5 -format end -scenes slow
report_checks -path_delay max -scenes slow -fields {fanout cap slew}

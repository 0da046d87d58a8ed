# Reset order at the crossing write stages

# Read one corner of a routed database
set corner $::env(CORNER)
set views [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[lindex $views 0].lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_[lindex $views 1].lib
}
read_db $::env(ODB)

# Read the functional constraints as sign-off does
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
read_spef $::env(SPEF)

# Apply a planted fault, if one is given
if {[info exists ::env(PLANTED)] && $::env(PLANTED) ne ""} {
  puts "Planted fault from $::env(PLANTED)"
  source $::env(PLANTED)
}

# Time the clear-to-Q arcs
# The timer leaves them out by default, and so does sign-off. With them in, the lower bound on the clear
# path can be timed, and the reset inputs' blanket hold exclusion has to go for these paths.
sta::set_preset_clr_arcs_enabled 1
unset_path_exceptions -hold -from $asynchronous_inputs

# Report both bounds of each write side
# The order margin is the sum of the two slacks, which does not depend on the bound's value: the raw
# reset's latest arrival at the synchronizer against the clears' earliest arrival at the write stage,
# each against its own clock pin and with setup, hold and uncertainty counted.
puts "Reset order at $corner, bound $reset_order ns"
set failed 0
foreach {port synchronizer fifo} {rst_acq_n u_rst_acq u_ext_fifo rst_core_n u_rst_core u_tx_fifo} {
  set stage [get_pins "$fifo/push_stage1*/D $fifo/data_stage1*/D"]
  set_min_delay $reset_order -from [get_ports $port] -to $stage
  set result {}
  foreach {delay ends} [list max [get_pins $synchronizer/assert_meta_n*/D] min $stage] {
    set paths [find_timing_paths -path_delay $delay -from [get_ports $port] -to $ends]
    if {[llength $paths] == 0} {
      puts "ORDER $corner $port: no $delay path found"
      set failed 1
      lappend result 0.0
      continue
    }
    lappend result [get_property [lindex $paths 0] slack]
  }
  lassign $result raw_slack clear_slack
  set margin [expr {$raw_slack + $clear_slack}]
  set verdict [expr {$margin >= 0 ? "met" : "MISSED"}]
  if {$margin < 0} {
    set failed 1
  }
  puts [format "ORDER %-5s %-10s raw reset to synchronizer %7.3f  clears to write stage %7.3f  margin %7.3f  %s" \
    $corner $port $raw_slack $clear_slack $margin $verdict]
  report_checks -path_delay max -from [get_ports $port] -to [get_pins $synchronizer/assert_meta_n*/D] \
    -format full_clock_expanded
  report_checks -path_delay min -from [get_ports $port] -to $stage -format full_clock_expanded
}
if {$failed} {
  puts "RESET ORDER FAIL at $corner"
  exit 1
}
puts "RESET ORDER PASS at $corner"

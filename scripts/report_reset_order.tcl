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

# Time the clear-to-Q arcs
# The timer leaves them out by default, and so does sign-off. With them in, the lower bound on the clear
# path can be timed, and the reset inputs' blanket hold exclusion has to go for these paths.
sta::set_preset_clr_arcs_enabled 1
unset_path_exceptions -hold -from $asynchronous_inputs

# Report both bounds of each write side
puts "Reset order at $corner, bound $reset_order ns"
foreach {port synchronizer fifo} {rst_acq_n u_rst_acq u_ext_fifo rst_core_n u_rst_core u_tx_fifo} {
  set stage [get_pins "$fifo/push_stage1*/D $fifo/data_stage1*/D"]
  set_min_delay $reset_order -from [get_ports $port] -to $stage
  set result {}
  foreach {delay ends} [list max [get_pins $synchronizer/assert_meta_n*/D] min $stage] {
    set paths [find_timing_paths -path_delay $delay -from [get_ports $port] -to $ends]
    lappend result [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts [format "ORDER %-5s %-10s raw reset to synchronizer %7s  clears to write stage %7s" $corner $port {*}$result]
  report_checks -path_delay max -from [get_ports $port] -to [get_pins $synchronizer/assert_meta_n*/D] \
    -format full_clock_expanded
  report_checks -path_delay min -from [get_ports $port] -to $stage -format full_clock_expanded
}

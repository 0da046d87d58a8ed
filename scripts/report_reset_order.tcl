# Reset order at the crossing write stages and the link capture stage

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

# Worst slack from a reset port to a set of pins, with the pin that has it
# Ask for one path to every pin and take the worst, because a search for the single worst path to many
# pins can return a better one: on the acquisition write stage at the fast corner it gave -0.022 ns where
# one pin had -0.288.
# Paths are read at once, because the next search deletes them.
proc worst_slack {delay port pins} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -from [get_ports $port] -to $pins \
      -group_path_count [llength $pins] -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $path endpoint]]
    }
  }
  return $worst
}

# Stages that a torn transfer must not pass
# Each entry is the reset port, the data pin of the first flip-flop of the assertion synchronizer that
# cancels the stage, the stage and the patterns of the stage's data pins. The receive parser's cancel
# comes from its own synchronizer on the gated link clock. Synthesis names the receive parser's payload_q after the output that it drives, so its flip-flops are
# commit_payload*. The parser's commit_opcode* flip-flops are the second stage and stay out.
set stages {
  rst_acq_n  u_rst_acq/assert_meta_n*/D "write stage"   {u_ext_fifo/push_stage1*/D u_ext_fifo/data_stage1*/D}
  rst_core_n u_rst_core/assert_meta_n*/D "write stage"   {u_tx_fifo/push_stage1*/D u_tx_fifo/data_stage1*/D}
  rst_link_n u_link/parser_meta_n*/D     "capture stage" {
    u_link/u_rx_parser/complete_q*/D
    u_link/u_rx_parser/errors_q*/D
    u_link/u_rx_parser/opcode_q*/D
    u_link/u_rx_parser/operand_q*/D
    u_link/u_rx_parser/commit_payload*/D
  }
}

# Report both bounds of each stage
# The order margin is the sum of the two slacks, which does not depend on the bound's value: the raw
# reset's latest arrival at the synchronizer against the clears' earliest arrival at the stage, each
# against its own clock pin and with setup, hold and uncertainty counted. Every pattern must match pins
# and reach them by a path, or the order is not timed and the check fails.
puts "Reset order at $corner, bound $reset_order ns"
set failed 0
foreach {port synchronizer name patterns} $stages {
  puts "Timing $port from the port to $synchronizer and to the $name"
  set timed 1

  # Find the synchronizer and the stage
  set synchronizer_pins [get_pins -quiet $synchronizer]
  if {[llength $synchronizer_pins] == 0} {
    puts "  $synchronizer matches no pin"
    set timed 0
  }
  set groups {}
  foreach pattern $patterns {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      puts "  $pattern matches no pin"
      set timed 0
      continue
    }
    dict set groups $pattern $pins
  }
  set stage [concat {*}[dict values $groups]]
  if {[llength $synchronizer_pins] == 0 || [llength $stage] == 0} {
    puts "ORDER $corner $port: not timed"
    set failed 1
    continue
  }
  set_min_delay $reset_order -from [get_ports $port] -to $stage

  # Time the raw reset at the synchronizer
  set raw [worst_slack max $port $synchronizer_pins]
  set raw_slack 0.0
  if {[llength $raw] == 0} {
    puts "  no max path from $port to $synchronizer"
    set timed 0
  } else {
    set raw_slack [lindex $raw 0]
  }
  puts [format "  raw reset to %-36s %4d pins  slack %7.3f" $synchronizer \
    [llength $synchronizer_pins] $raw_slack]

  # Time the clears at each group of the stage
  set clear {}
  dict for {pattern pins} $groups {
    set worst [worst_slack min $port $pins]
    if {[llength $worst] == 0} {
      puts "  no min path from $port to $pattern"
      set timed 0
      continue
    }
    puts [format "  clears to %-39s %4d pins  slack %7.3f" $pattern [llength $pins] [lindex $worst 0]]
    if {[llength $clear] == 0 || [lindex $worst 0] < [lindex $clear 0]} {
      set clear $worst
    }
  }
  set clear_slack [expr {[llength $clear] == 0 ? 0.0 : [lindex $clear 0]}]

  # Judge the order by the sum of both slacks
  set margin [expr {$raw_slack + $clear_slack}]
  if {!$timed} {
    set verdict "NOT TIMED"
  } elseif {$margin < 0} {
    set verdict "MISSED"
  } else {
    set verdict "met"
  }
  if {$verdict ne "met"} {
    set failed 1
  }
  puts [format "ORDER %-5s %-10s raw reset to synchronizer %7.3f  clears to %-13s %7.3f  margin %7.3f  %s" \
    $corner $port $raw_slack $name $clear_slack $margin $verdict]

  # Report the two worst paths
  if {[llength $raw] > 0} {
    report_checks -path_delay max -from [get_ports $port] -to [lindex $raw 1] -format full_clock_expanded
  }
  if {[llength $clear] > 0} {
    report_checks -path_delay min -from [get_ports $port] -to [lindex $clear 1] -format full_clock_expanded
  }
}
if {$failed} {
  puts "RESET ORDER FAIL at $corner"
  exit 1
}
puts "RESET ORDER PASS at $corner"

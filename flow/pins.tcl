# Pin placement

# The flow sources this file inside a procedure, so the edge geometry that place_row reads is global
global die_width die_height notch_x notch_y depth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
lassign $::env(NOTCH_AREA) - - notch_x notch_y
lassign $::env(MACRO_PLACE_HALO) halo
set depth 1.0

# Bits of a bus, most significant first
proc bits {name msb lsb} {
  set names {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Place pins in a row along an edge
# Horizontal edges take Metal2 pins on its 0.48 um tracks, vertical edges Metal3 pins on its 0.42 um
# tracks. The row starts at the given offset along the edge and moves by step (negative goes back).
proc place_row {pins edge start step} {
  global die_width die_height notch_x notch_y depth
  set position $start
  foreach pin $pins {
    switch $edge {
      top { set location [list [expr {round($position / 0.48) * 0.48}] [expr {$die_height - $depth / 2}]] }
      bottom { set location [list [expr {round($position / 0.48) * 0.48}] [expr {$depth / 2}]] }
      notch_top { set location [list [expr {round($position / 0.48) * 0.48}] [expr {$notch_y + $depth / 2}]] }
      right { set location [list [expr {$die_width - $depth / 2}] [expr {round($position / 0.42) * 0.42}]] }
      notch_right { set location [list [expr {$notch_x + $depth / 2}] [expr {round($position / 0.42) * 0.42}]] }
    }
    if {$edge in {top bottom notch_top}} {
      place_pin -pin_name $pin -layer Metal2 -location $location -pin_size [list 0.2 $depth]
    } else {
      place_pin -pin_name $pin -layer Metal3 -location $location -pin_size [list $depth 0.2]
    }
    set position [expr {$position + $step}]
  }
}

# Free spans between the memories
# The two-port stack fills the top left and the single-port pairs the top and bottom right, so the
# link, gate and test pins go where no macro sits against the edge.
set db [ord::get_db]
set two_port [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set single_port [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set two_port_width [expr {[$two_port getWidth] / double($dbu)}]
set single_port_width [expr {[$single_port getWidth] / double($dbu)}]
set single_port_height [expr {[$single_port getHeight] / double($dbu)}]
set top_middle [expr {($core_lx + $two_port_width + $core_ux - $single_port_width) / 2}]
set bottom_middle [expr {($notch_x + $core_ux - $single_port_width) / 2}]
set pair_height [expr {2 * $single_port_height + $::env(SRAM_CHANNEL) + $halo}]
set right_low [expr {$core_ly + $pair_height}]
set right_high [expr {$core_uy - $pair_height}]

# Host link on top, its clock and controls in the middle
set link_pins [concat [bits lnk_rx_data 31 0] lnk_rx_valid lnk_rx_ready \
  rst_link_n stop_req_link clk_link stop_ack_link \
  lnk_tx_valid lnk_tx_ready [bits lnk_tx_data 31 0]]
set pitch 4.8
place_row $link_pins top [expr {$top_middle - $pitch * ([llength $link_pins] - 1) / 2}] $pitch

# Gate outputs and the gate clock on the right, upper third between the frame store pairs
set gate_pins {stop_ack_gate stop_req_gate rst_gate_n clk_gate gate_open gate_extract}
set pitch 4.2
set middle [expr {$right_low + 2 * ($right_high - $right_low) / 3}]
place_row $gate_pins right [expr {$middle - $pitch * ([llength $gate_pins] - 1) / 2}] $pitch

# Core clock, its controls and the power-on reset on the right, lower third
set core_pins {core_busy stop_ack_core stop_req_core clk_core rst_core_n rst_por_n}
set middle [expr {$right_low + ($right_high - $right_low) / 3}]
place_row $core_pins right [expr {$middle - $pitch * ([llength $core_pins] - 1) / 2}] $pitch

# Ingest on the notch's inner edges, its clock at the inner corner
set pitch 4.8
set acq_pins [concat clk_acq rst_acq_n stop_req_acq stop_ack_acq ing_valid ing_last [bits ing_data 31 16]]
place_row $acq_pins notch_top [expr {$notch_x - $pitch}] -$pitch
set pitch 4.2
place_row [bits ing_data 15 0] notch_right [expr {$notch_y - $pitch}] -$pitch

# Test pins at the bottom of the right leg
set test_pins [concat test_mode scan_en [bits scan_in 7 0] [bits scan_out 7 0]]
set pitch 4.8
place_row $test_pins bottom [expr {$bottom_middle - $pitch * ([llength $test_pins] - 1) / 2}] $pitch

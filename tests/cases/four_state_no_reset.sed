# Planted four-state fault
# Tie off the reset of the link run control's state register, which decides core_busy, so the
# state stays unknown after reset. The instance names match both the synthesized and the final netlist.
/state_q\[[0-9]\]\$_DFF_PN0_ /,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/

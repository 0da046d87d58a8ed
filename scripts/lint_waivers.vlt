`verilator_config
// Scan ports are declared for the netlist and stay unused until scan insertion
lint_off -rule UNUSEDSIGNAL -file "*/vostok_dcv.sv" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*/vostok_dcv.sv" -match "*scan_in*"
// Outputs a domain does not need are left open: the assertion synchronizer of power-on reset instances and
// of the gate domain (no crossing), and was_stopped outside acquisition (the same flop as stop_ack)
lint_off -rule PINCONNECTEMPTY -file "*/vostok_dcv.sv" -match "*rst_assert_n*"
lint_off -rule PINCONNECTEMPTY -file "*/vostok_dcv.sv" -match "*was_stopped*"
// The raw reset is both the clear of the release synchronizer and the data of the assertion synchronizer, and the
// synchronized domain resets are sampled into the link domain as reset status; both are intended
lint_off -rule SYNCASYNCNET -file "*/reset_sync.sv"
lint_off -rule SYNCASYNCNET -file "*/clock_stop_ctrl.sv"
lint_off -rule SYNCASYNCNET -file "*/vostok_dcv.sv"

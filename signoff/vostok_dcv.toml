# Vostok-DCV sign-off configuration

include = ["signoff/vostok_dcv.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# Flow results
# The work folder can be moved with -D work=FOLDER, to judge a second build beside the first.
[vars]
work = "build/orfs"
variant = "eco"

# The routed database is the timing ECO's, which repairs the routed flow result in place. The ECO reads
# this command's extraction of the flow's own result (-D variant=base).
[files]
synth = "$work/results/ihp-sg13g2/vostok_dcv/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/vostok_dcv/$variant/6_final.odb"
gds = "$work/results/ihp-sg13g2/vostok_dcv/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted at the floorplan, and the RTL only declares the ports"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["stop_req_core", "stop_req_acq", "stop_req_gate", "stop_req_link"]
reason = "stop requests are asynchronous levels from the chip's clock controller, taken by a two-flop synchronizer on the free-running clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ext_fifo.wr_gray", "u_ext_fifo.rd_gray", "u_ext_fifo.wr_bin[2]", "u_ext_fifo.rd_bin[2]", "u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray", "u_tx_fifo.wr_bin[4]", "u_tx_fifo.rd_bin[4]"]
reason = "Gray-coded FIFO pointers; the top bit of a binary pointer equals the Gray one, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_config.run_core", "u_link.u_config.run_acq", "u_link.u_config.run_gate", "u_core_ctrl.in_run", "u_core_ctrl.core_active", "u_ingest_packer.acknowledge", "u_gate_sequencer.in_run", "u_stop_acq.stop_ack"]
reason = "run toggles and their acknowledges, and status levels read by the link, each a single bit that changes once per handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.g_replica[0].replica_n", "u_rst_acq.g_replica[0].replica_n", "u_rst_gate.g_replica[0].replica_n"]
reason = "the released state of each domain reset, reported to the link run control"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_acq_n", "rst_gate_n", "rst_link_n", "rst_por_n"]
modes = ["func"]
reason = "domain and power-on resets, asserted asynchronously and released through each domain's own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ext_fifo.g_entry*.word", "u_tx_fifo.g_entry*.word"]
reason = "FIFO words, one register and clock gate per entry, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_config.cfg_*"]
reason = "run settings, frozen in the link domain while a run is active and taken behind the synchronized run toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.run_end_base*"]
reason = "count of RUN_END events written to the transmit FIFO before the run, copied when the core enters the run and taken by the link behind the synchronized start acknowledge"

# Power
# Release 1.0 drew 79.4 mW on the workload at the typical corner, 44.1 mW of it in the clock network and
# 32.9 mW at the flip-flops' clock pins. Release 1.1 holds it to 45 mW, 43% less, with the same workload
# and function, by the clock tree plan and register clock gating.
[[goal]]
figure = "power_mw"
max = 45

# Committed views
# views/ holds copies of the LEF and the six Liberty views that make views writes, renewed by
# make views-commit.
[[rebuilt]]
committed = "views/vostok_dcv.lef"
built = "build/views/vostok_dcv.lef"

[[rebuilt]]
committed = "views/vostok_dcv_*.lib"
built = "build/views/vostok_dcv_*.lib"

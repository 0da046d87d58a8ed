# Vostok-DCV sign-off configuration

include = "signoff/vostok_dcv.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/vostok_dcv/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/vostok_dcv/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/vostok_dcv/base/6_final.gds"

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

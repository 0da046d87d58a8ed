# Memory pin antenna cases
# Writes a layout of one frame store SRAM with a 400 um Metal2 wire on its A_ADDR[6] pin. With
# --diode, an sg13g2_antennanp at the wire's far end protects the pin, as flow/memory_diodes.tcl does.
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--diode", action="store_true")
args = parser.parse_args()

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
sram_gds = os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds")
cells_gds = os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
for path in (sram_gds, cells_gds):
    if not os.path.isfile(path):
        sys.exit(f"missing kit layout {path}")

layout = db.Layout()
layout.read(sram_gds)
layout.read(cells_gds)
top = layout.create_cell("antenna_planted")
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)

# Place the memory and the wire below its pin
sram = layout.cell("RM_IHPSG13_1P_512x64_c2_bm_bist")
top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans()))
top.shapes(metal2).insert(db.DBox(376.2, -400.0, 376.46, 0.26))

# Join a diode's pin to the wire's far end
if args.diode:
    diode = layout.cell("sg13g2_antennanp")
    origin_x = 376.33 - 0.68
    origin_y = -400.0 - 2.38
    top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(origin_x, origin_y)))
    top.shapes(metal1).insert(db.DBox(376.2, -400.0, 376.46, -399.6))
    top.shapes(via1).insert(db.DBox(376.235, -399.895, 376.425, -399.705))

layout.write(args.out)
print(f"wrote {args.out}, {'with' if args.diode else 'without'} a diode")

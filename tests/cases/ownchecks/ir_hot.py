#!/usr/bin/env -S openroad -python -exit
"""Write voltage files in the format of signoff's ir check with one hot clock cell and one hot logic cell."""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
import layout_data  # noqa: E402

database, out = sys.argv[1:3]
_db, block = layout_data.open_block(database)
cells = sorted(layout_data.clock_cells(block, ["core_clk", "apb_clk"]))
logic = next(inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and inst.getName().replace("\\", "") not in cells)
dbu = block.getDbUnitsPerMicron()
by_name = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}

# The first clock cell drops 1.9% of 0.7 V and the logic cell 2.6%; the rest 0.5%.
drops = {name: 0.005 for name in cells}
drops[cells[0]] = 0.019
drops[logic.getName().replace("\\", "")] = 0.026
out = pathlib.Path(out)
out.mkdir(parents=True, exist_ok=True)
for net, ideal, sign in (("VDD", 0.7, -1), ("VSS", 0.0, 1)):
    lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    for name, drop in drops.items():
        x, y = by_name[name].getLocation()
        share = drop if net == "VDD" else 0.005
        lines.append(f"{name},{net},M1,{x / dbu:.4f},{y / dbu:.4f},{ideal + sign * 0.7 * share:.6f}")
    (out / f"{net}.voltage.csv").write_text("\n".join(lines) + "\n")
print(f"ir_hot: {len(cells)} clock cells, hot clock cell {cells[0]}, hot logic cell {logic.getName()}")

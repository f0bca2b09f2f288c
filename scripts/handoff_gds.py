# ============================================================================
# handoff_gds.py   Hand-off GDS read back in KLayout
# ============================================================================

import sys

import klayout.db as db

# Layers that the density fill draws, by GDS number, on datatype 22
FILL_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
               "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22
SEAL_CELL = "sealring_top"


def main():
    faults = []
    lines = []
    with open(die) as outline:
        width, height = (float(value) for value in outline.read().split())

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    lines.append(f"top cells: {' '.join(tops)}")
    if tops != [top]:
        faults.append(f"top cells {tops}, expected [{top}] alone")
        cell = layout.cell(top)
    else:
        cell = layout.top_cells()[0]
    if cell is None:
        faults.append(f"no cell {top}")
    else:
        box = cell.dbbox()
        lines.append(f"bounding box: ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
        if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.001:
            faults.append(f"bounding box {box} is not the die (0, 0) to ({width}, {height})")

        seals = [instance for instance in cell.each_inst() if instance.cell.name == SEAL_CELL]
        lines.append(f"seal ring instances: {len(seals)}")
        if len(seals) != 1:
            faults.append(f"{len(seals)} instances of {SEAL_CELL}, expected one")

        pairs = sorted((layout.get_info(index).layer, layout.get_info(index).datatype)
                       for index in layout.layer_indices())
        lines.append(f"layers: {len(pairs)} ({' '.join(f'{n}/{d}' for n, d in pairs)})")
        for name, number in FILL_LAYERS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            shapes = 0 if index is None else db.Region(cell.begin_shapes_rec(index)).count()
            lines.append(f"fill {name} {number}/{FILL_DATATYPE}: {shapes} shapes")
            if not shapes:
                faults.append(f"no fill on {name} ({number}/{FILL_DATATYPE})")

    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append(f"gds: {'FAIL' if faults else 'ok'} {gds}")
    with open(report, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


try:
    status = main()
except Exception as error:
    print(f"gds: FAIL {error}")
    status = 1
sys.exit(status)

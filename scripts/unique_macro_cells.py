#!/usr/bin/env python3
# ============================================================================
# unique_macro_cells.py   SRAM layouts with sub-cells named per macro
# ============================================================================

# The kit's SRAM layouts share sub-cell names, with different contents, so a
# stream that reads several of them merges those cells into one. Each copy
# written here names its sub-cells after their macro. The copies are run-time
# views in the build folder, never committed.

import argparse
import pathlib
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="copies of macro layouts with unique sub-cell names")
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("layouts", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.output_dir)
    out.mkdir(parents=True, exist_ok=True)
    for path in args.layouts:
        name = pathlib.Path(path).stem
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(name)
        if top is None:
            print(f"FAIL {path} has no cell {name}")
            return 1
        renamed = 0
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index():
                cell.name = f"{name}__{cell.name}"
                renamed += 1
        layout.write(str(out / f"{name}.gds"))
        print(f"ok   {name}: {renamed} sub-cells renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

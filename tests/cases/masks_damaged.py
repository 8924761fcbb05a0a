#!/usr/bin/env python3
# =============================================================================
# masks_damaged.py
# Damaged copies of a GDS layout for the mask comparison
# =============================================================================

# shapes: the first M5 wire of the top cell and the first active shape of the
# first cell by name are removed. renamed: the top cell is renamed. die: the
# die area shape is moved 1 um east. tops: an empty cell is added, which is a
# second top cell. Run with the Python that has the klayout module.

import sys

import klayout.db as db

M5 = (50, 0)
ACTIVE = (11, 0)
DIE_AREA = (235, 0)


def first_shape(cell, layer):
    for shape in cell.shapes(layer).each():
        return shape
    return None


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("shapes", "renamed", "die", "tops"):
        print("usage: masks_damaged.py shapes|renamed|die|tops IN.gds OUT.gds")
        return 2
    mode, source, target = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    if mode == "shapes":
        wire = first_shape(top, layout.layer(*M5))
        active = layout.layer(*ACTIVE)
        cells = sorted((cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
                        and first_shape(cell, active) is not None), key=lambda cell: cell.name)
        if wire is None or not cells:
            print(f"masks damage: no M5 wire in {top.name} or no cell with an active shape")
            return 1
        print(f"masks damage: removed M5 {wire.bbox()} from {top.name} and active {first_shape(cells[0], active).bbox()} "
              f"from {cells[0].name}")
        top.shapes(layout.layer(*M5)).erase(wire)
        cells[0].shapes(active).erase(first_shape(cells[0], active))
    elif mode == "renamed":
        top.name = top.name + "_renamed"
        print(f"masks damage: top cell renamed {top.name}")
    elif mode == "tops":
        layout.create_cell(top.name + "_second")
        print(f"masks damage: empty cell {top.name}_second added")
    else:
        die = first_shape(top, layout.layer(*DIE_AREA))
        if die is None:
            print(f"masks damage: no die area shape in {top.name}")
            return 1
        die.transform(db.Trans(int(round(1.0 / layout.dbu)), 0))
        print(f"masks damage: die area moved to {die.bbox()}")

    layout.write(target)
    return 0


if __name__ == "__main__":
    sys.exit(main())

import sys

import klayout.db as db

# a small stream with the given top cells, each placing one standard cell, and one SRAM left
# without layout as the kit's are


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: write_gds.py OUTPUT TOP [TOP ...]")
    output, tops = sys.argv[1], sys.argv[2:]
    layout = db.Layout()
    layout.dbu = 0.001
    metal = layout.layer(db.LayerInfo(19, 0))
    buffer = layout.create_cell("BUFx2_ASAP7_75t_R")
    buffer.shapes(metal).insert(db.Box(0, 0, 270, 36))
    sram = layout.create_cell("fakeram_256x64")
    for name in tops:
        top = layout.create_cell(name)
        top.shapes(metal).insert(db.Box(0, 0, 333288, 128250))
        top.insert(db.CellInstArray(buffer.cell_index(), db.Trans(1080, 1350)))
        top.insert(db.CellInstArray(sram.cell_index(), db.Trans(20000, 20000)))
    layout.write(output)


if __name__ == "__main__":
    main()

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def main():
    if len(sys.argv) != 2:
        print("usage: topmetal2_check.py GDS")
        return 2
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    layer = layout.find_layer(*TOPMETAL2)
    dbu = layout.dbu
    region = db.Region()
    if layer is not None:
        region = db.Region(top.begin_shapes_rec(layer))
    region.merge()
    shapes = region.count()
    print(f"topmetal2: {shapes} shapes in {top.name}")

    # the kit's TM2.bR: wide lines side by side over a long run keep 5 um apart
    wide = region.sized(-int(WIDE_UM / dbu / 2)).sized(int(WIDE_UM / dbu / 2))
    close = wide.space_check(int(SPACE_UM / dbu), False, db.Metrics.Projection,
                             None, int(RUN_UM / dbu))
    faults = close.count()
    for edge_pair in close.each():
        box = edge_pair.bbox()
        print(f"topmetal2: TM2.bR spacing below {SPACE_UM} um at "
              f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f})-({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if shapes:
        print("topmetal2: FAIL, the block must draw nothing on TopMetal2")
        return 1
    if faults:
        print(f"topmetal2: FAIL, {faults} TM2.bR spacing faults")
        return 1
    print("topmetal2: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

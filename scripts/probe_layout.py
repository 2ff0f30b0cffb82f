"""Layout probes for the run records, read from a database with `openroad -python`.

    openroad -no_init -exit -python scripts/probe_layout.py DB crossings X Y0 Y1
        horizontal routed wires, by layer, that cross the vertical line x = X um between y = Y0 and Y1 um
    openroad -no_init -exit -python scripts/probe_layout.py DB leaves
        clock nets that drive only registers (and dummy loads): distance from the driver to their registers' centre
    openroad -no_init -exit -python scripts/probe_layout.py DB detours
        nets whose routed wire is over twice their pins' box and 100 um

It prints figures only and judges nothing; the records say which run and database each figure comes from.
"""
import fnmatch
import sys
from collections import Counter

import odb

REGISTER_PATTERN = "sg13g2_*df*"
PATH_OPS = ("PATH", "JUNCTION", "SHORT", "VWIRE")
POINT_OPS = ("POINT", "POINT_EXT")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        sys.exit(f"probe: no block in {path}")
    return block


def signal_nets(block):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None:
            yield net


def horizontal_segments(net):
    """(layer, x0, x1, y) of each horizontal routed segment, in database units"""
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    path_ops = [getattr(odb.dbWireDecoder, name) for name in PATH_OPS]
    point_ops = [getattr(odb.dbWireDecoder, name) for name in POINT_OPS]
    layer = None
    previous = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return
        if op in path_ops:
            layer = decoder.getLayer().getName()
            previous = None
        elif op in point_ops:
            point = decoder.getPoint()[:2]
            if previous is not None and point[1] == previous[1] and point[0] != previous[0]:
                yield layer, min(point[0], previous[0]), max(point[0], previous[0]), point[1]
            previous = point


def crossings(block, x, y0, y1):
    units = block.getDbUnitsPerMicron()
    x, y0, y1 = (round(v * units) for v in (x, y0, y1))
    count = Counter()
    for net in signal_nets(block):
        for layer, left, right, y in horizontal_segments(net):
            if y0 <= y <= y1 and left < x < right:
                count[layer] += 1
    print(f"crossings at x = {x / units:.2f} um, y {y0 / units:.2f} to {y1 / units:.2f} um: "
          + ", ".join(f"{layer} {count[layer]}" for layer in sorted(count)))


def centre(inst, units):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units


def leaves(block):
    units = block.getDbUnitsPerMicron()
    rows = []
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        driver, registers, other = None, [], False
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal():
                driver = inst
            elif inst.getName().startswith("clkload"):
                continue
            elif fnmatch.fnmatch(inst.getMaster().getName(), REGISTER_PATTERN):
                registers.append(inst)
            else:
                other = True
        if driver is None or other or not registers:
            continue
        points = [centre(inst, units) for inst in registers]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        dx, dy = centre(driver, units)
        rows.append((abs(dx - cx) + abs(dy - cy), net.getName(), len(registers), dx, dy, cx, cy))
    rows.sort(reverse=True)
    print(f"leaf nets: {len(rows)}")
    for limit in (20, 30, 40, 60, 100, 150):
        print(f"driver over {limit} um from its registers' centre: {sum(1 for r in rows if r[0] > limit)}")
    for row in rows[:30]:
        print("%8.1f um  %-50s registers %d  driver (%.1f, %.1f)  centre (%.1f, %.1f)" % row)


def detours(block):
    units = block.getDbUnitsPerMicron()
    rows = []
    for net in signal_nets(block):
        xs, ys = [], []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if found:
                xs.append(x)
                ys.append(y)
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            xs.append(box.xCenter())
            ys.append(box.yCenter())
        if len(xs) < 2:
            continue
        box = (max(xs) - min(xs) + max(ys) - min(ys)) / units
        length = net.getWire().getLength() / units
        if length > 2 * box + 100:
            rows.append((length, box, net.getSigType(), net.getName()))
    rows.sort(reverse=True)
    print(f"nets routed over twice their box and 100 um: {len(rows)}, "
          f"{sum(1 for r in rows if r[2] == 'CLOCK')} of them clock nets")
    for row in rows[:30]:
        print("%8.0f um for a %5.0f um box  %-6s %s" % row)


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    block = load(argv[1])
    mode = argv[2]
    if mode == "crossings" and len(argv) == 6:
        crossings(block, *(float(v) for v in argv[3:6]))
    elif mode == "leaves" and len(argv) == 3:
        leaves(block)
    elif mode == "detours" and len(argv) == 3:
        detours(block)
    else:
        sys.exit(__doc__)


main(sys.argv)

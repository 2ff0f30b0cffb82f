import fnmatch
import re
import sys

import klayout.db as db

# pin edges and layers of the floorplan, and the GDS numbers of the kit's metals
EDGES = [("wr_*", "west"), ("ls_*", "east"), ("px_*", "east"), ("s_axi_*", "south"), ("clk_*", "south"),
         ("rst_*", "south"), ("scan_*", "south")]
PIN_LAYERS = {"Metal2", "Metal3"}
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
METALS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
          "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
COVERED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE = "TopMetal2"


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO in the LEF")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise ValueError("no SIZE in the macro")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+) ;", pin)
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        antenna = {}
        for kind, value in re.findall(r"^\s*(ANTENNA\w+AREA) ([\d.]+) ", pin, re.M):
            antenna[kind] = antenna.get(kind, 0.0) + float(value)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": layer_rects(pin), "antenna": antenna,
                      "direction": direction.group(1) if direction else None}
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructions = layer_rects(obstruction.group(1)) if obstruction else []
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, obstructions


def layer_rects(text):
    rects = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) != 6:
                raise ValueError(f"unparsed RECT line: {line.strip()}")
            rects.append((layer, tuple(float(word) for word in words[1:5])))
        elif words and words[0] not in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS") and not words[0].startswith("ANTENNA"):
            raise ValueError(f"unparsed line: {line.strip()}")
    return rects


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = []
    if x0 <= 0.0:
        sides.append("west")
    if x1 >= width:
        sides.append("east")
    if y0 <= 0.0:
        sides.append("south")
    if y1 >= height:
        sides.append("north")
    return sides


def main():
    if len(sys.argv) != 3:
        print("usage: lef_view_check.py LEF GDS")
        return 2
    faults = []
    try:
        name, (width, height), pins, obstructions = read_lef(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"lef view: {error}")
        print("LEF FAIL")
        return 1

    layout = db.Layout()
    layout.read(sys.argv[2])
    top = layout.cell(name)
    if top is None:
        faults.append(f"the GDS has no cell {name}")
    else:
        box = top.dbbox()
        if abs(box.width() - width) > 0.005 or abs(box.height() - height) > 0.005:
            faults.append(f"SIZE {width} x {height} um, GDS {box.width():.3f} x {box.height():.3f} um")

    signals = 0
    for pin, data in sorted(pins.items()):
        if not data["shapes"]:
            faults.append(f"pin {pin} has no shape")
        if pin in SUPPLIES:
            if data["use"] != SUPPLIES[pin]:
                faults.append(f"supply pin {pin} is USE {data['use']}")
            for layer, _ in data["shapes"]:
                if layer != SUPPLY_LAYER:
                    faults.append(f"supply pin {pin} has a shape on {layer}")
            continue
        signals += 1
        # a chip-level antenna check needs the gate behind each input and the driver behind each output
        needed = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}.get(data["direction"])
        if needed is None:
            faults.append(f"pin {pin} has direction {data['direction']}")
        elif data["antenna"].get(needed, 0.0) <= 0.0:
            faults.append(f"{data['direction'].lower()} pin {pin} has no {needed}")
        edges = [edge for pattern, edge in EDGES if fnmatch.fnmatchcase(pin, pattern)]
        if not edges:
            faults.append(f"pin {pin} belongs to no edge of the floorplan")
            continue
        for layer, rect in data["shapes"]:
            if layer not in PIN_LAYERS:
                faults.append(f"pin {pin} is on {layer}")
            sides = edge_of(rect, width, height)
            if "north" in sides:
                faults.append(f"pin {pin} is on the north edge")
            if edges[0] not in sides:
                faults.append(f"pin {pin} is not on the {edges[0]} edge ({rect})")
    for supply in SUPPLIES:
        if supply not in pins:
            faults.append(f"no supply pin {supply}")

    # obstructions and pins together must cover every drawn metal from Metal1 to TopMetal1, and leave TopMetal2
    for layer, _ in obstructions:
        if layer == FREE:
            faults.append(f"an obstruction lies on {FREE}")
    for pin, data in pins.items():
        for layer, _ in data["shapes"]:
            if layer == FREE:
                faults.append(f"pin {pin} lies on {FREE}")
    if top is not None:
        for layer in COVERED + [FREE]:
            index = layout.find_layer(*METALS[layer])
            if index is None or top.bbox_per_layer(index).empty():
                if layer != FREE:
                    faults.append(f"the GDS has nothing on {layer}")
                continue
            drawn = db.Region(top.bbox_per_layer(index))
            if layer == FREE:
                faults.append(f"the GDS has shapes on {FREE}")
                continue
            cover = db.Region()
            for shape_layer, rect in obstructions + [shape for data in pins.values() for shape in data["shapes"]]:
                if shape_layer == layer:
                    cover.insert(db.DBox(*rect).to_itype(layout.dbu))
            left = drawn - cover
            if not left.is_empty():
                bbox = left.bbox().to_dtype(layout.dbu)
                faults.append(f"drawn {layer} reaches outside the obstructions and pins, within {bbox}")

    print(f"lef view: {name} {width} x {height} um, {signals} signal pins, {len(obstructions)} obstructions")
    for fault in faults[:30]:
        print(f"lef view: {fault}")
    if faults:
        print(f"lef view: {len(faults)} faults")
        print("LEF FAIL")
        return 1
    print("LEF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

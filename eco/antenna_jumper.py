import hashlib
import os
import sys

import odb
from openroad import Design, Tech

start = os.environ["ECO_START"]
markers_path = os.environ["ECO_MARKERS"]
out = os.environ["BUILD_DIR"]
reroute_limit = int(os.environ["ECO_REROUTE_LIMIT"])


def fail(message):
    print(f"ECO FAIL: {message}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/common.tcl")
tcl("read_physical_views")
tcl(f"read_db {start}")
tcl("source [file join $block_dir route.tcl]")
block = design.getBlock()
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}


def um(value):
    return value / block.getDbUnitsPerMicron()


# gates named by the probe
markers = []
with open(markers_path) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 6:
            fail(f"unparsed marker line: {line.rstrip()}")
        rule, ratio, *box = fields
        markers.append((rule, float(ratio), [round(float(v) * block.getDbUnitsPerMicron()) for v in box]))
if not markers:
    fail(f"{markers_path} lists no marker")

gates = {}
for rule, ratio, (x0, y0, x1, y1) in markers:
    x, y = (x0 + x1) // 2, (y0 + y1) // 2
    found = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() and not inst.getMaster().isBlock():
            found.append(inst)
    if len(found) != 1:
        fail(f"{rule} at ({um(x)}, {um(y)}) lies in {len(found)} cells")
    inputs = [iterm for iterm in found[0].getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None]
    if not inputs:
        fail(f"{found[0].getName()} under {rule} has no connected input")

    # the input whose pin lies nearest the gate
    def distance(iterm):
        box = iterm.getBBox()
        return max(box.xMin() - x, x - box.xMax(), 0) + max(box.yMin() - y, y - box.yMax(), 0)
    iterm = min(inputs, key=distance)
    name = f"{found[0].getName()}/{iterm.getMTerm().getName()}"
    gates.setdefault(name, (iterm, []))[1].append((rule, ratio))

nets = {}
for name, (iterm, rules) in gates.items():
    net = iterm.getNet()
    worst = max(ratio for _, ratio in rules)
    driver = [f"{t.getInst().getName()} ({t.getInst().getMaster().getName()})" for t in net.getITerms()
              if t.isOutputSignal()]
    loads = [f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in net.getITerms() if t.isInputSignal()]
    print(f"eco: {name} on {net.getName()}, {len(rules)} markers, cumulative ratio {worst:.2f}; "
          f"driver {', '.join(driver)}; loads {', '.join(loads)}")
    nets[net.getName()] = net


# every net's wire, to count the nets that change
def wire_digest(net):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            items.append((opcode, decoder.getLayer().getName()))
        elif opcode == odb.dbWireDecoder.POINT:
            items.append((opcode, tuple(decoder.getPoint())))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            items.append((opcode, tuple(decoder.getPoint_ext())))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            items.append((opcode, decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            items.append((opcode, decoder.getVia().getName()))
        else:
            items.append((opcode,))
    return hashlib.sha256(repr(items).encode()).hexdigest()


def layer_lengths(net):
    lengths = {}
    wire = net.getWire()
    if wire is None:
        return lengths
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None:
                length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                lengths[layer] = lengths.get(layer, 0) + length / block.getDbUnitsPerMicron()
            last = point
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            layer = top if layer == bottom else bottom
    return lengths


def report_lengths(name, net, when):
    lengths = ", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(layer_lengths(net).items()))
    print(f"eco: {name} wire {when}: {lengths}")


before = {net.getName(): wire_digest(net) for net in block.getNets()}
for name, net in nets.items():
    report_lengths(name, net, "before")

# routing of the marked nets as release 1.1's DEF gives it, the database's own writing of the same wires
def parse_point(tokens, previous):
    if tokens[0] != "(":
        fail(f"unparsed routing near {' '.join(tokens[:8])}")
    close = tokens.index(")")
    values = tokens[1:close]
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), tokens[close + 1:]


def parse_routing(def_path, names):
    texts = {}
    current = None
    with open(def_path) as handle:
        for line in handle:
            if current is None:
                fields = line.split()
                if len(fields) > 1 and fields[0] == "-" and fields[1] in names:
                    current = fields[1]
                    texts[current] = [line]
                continue
            texts[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    routing = {}
    for name in names:
        if name not in texts:
            fail(f"{def_path} has no net {name}")
        text = " ".join(texts[name])
        if "+ ROUTED" not in text:
            fail(f"{name} has no routed wire in {def_path}")
        body = text.split("+ ROUTED", 1)[1].rsplit(";", 1)[0]
        items = []
        for piece in body.split(" NEW "):
            tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
            layer, tokens = tokens[0], tokens[1:]
            start_point, tokens = parse_point(tokens, (0, 0))
            if tokens and tokens[0] == "(":
                end_point, tokens = parse_point(tokens, start_point)
                items.append(("wire", layer, start_point, end_point))
                start_point = end_point
            if not tokens:
                continue
            if tokens[0] == "RECT":
                delta = [int(value) for value in tokens[2:6]]
                if tokens[1] != "(" or tokens[6] != ")" or len(tokens) != 7:
                    fail(f"unparsed patch in {name}: {piece}")
                items.append(("rect", layer, start_point, tuple(delta)))
            elif len(tokens) == 1 and block.getTech().findVia(tokens[0]) is not None:
                items.append(("via", layer, start_point, tokens[0]))
            else:
                fail(f"unparsed routing in {name}: {piece}")
        routing[name] = items
    return routing


metal_order = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]


def via_layers(name):
    via = block.getTech().findVia(name)
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


def on_wire(point, item):
    (x1, y1), (x2, y2) = item[2], item[3]
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2) \
        and (x1 == x2 or y1 == y2)


# the nodes that a gate reaches while a given metal is etched: wires up to that metal, vias below it
def reach(items, seeds, top_metal):
    allowed = set(metal_order[:metal_order.index(top_metal) + 1])
    points = {}
    for item in items:
        if item[0] == "via":
            for layer in via_layers(item[3]):
                points.setdefault(layer, set()).add(item[2])
        else:
            points.setdefault(item[1], set()).add(item[2])
            if item[0] == "wire":
                points[item[1]].add(item[3])
    links = {}
    for item in items:
        if item[0] == "wire" and item[1] in allowed:
            group = [(item[1], *point) for point in points[item[1]] if on_wire(point, item)]
        elif item[0] == "via" and set(via_layers(item[3])) <= allowed:
            group = [(layer, *item[2]) for layer in via_layers(item[3])]
        else:
            continue
        for node in group:
            links.setdefault(node, set()).update(group)
    nodes = set(seeds)
    frontier = list(seeds)
    while frontier:
        for node in links.get(frontier.pop(), ()):
            if node not in nodes:
                nodes.add(node)
                frontier.append(node)
    return nodes


def metal_length(items, nodes, layer):
    return sum(abs(item[3][0] - item[2][0]) + abs(item[3][1] - item[2][1]) for item in items
               if item[0] == "wire" and item[1] == layer and (layer, *item[2]) in nodes)


# jumper: the via that joins the gate to the longest lower run is lifted one metal up, and a wire on the metal
# above the run comes back down to the gate's side, so that the run joins the gate only once its driver does
def add_jumper(name, items, gate):
    box = gate.getBBox()
    seeds = {(item[1], *item[2]) for item in items if item[0] == "via" and item[1] == metal_order[0]
             and box.xMin() <= item[2][0] <= box.xMax() and box.yMin() <= item[2][1] <= box.yMax()}
    if not seeds:
        fail(f"{name}: no via on the pin of {gate.getInst().getName()}")
    run_metal = metal_order[2]
    jumper_metal = metal_order[3]
    near = reach(items, seeds, run_metal)
    run_before = metal_length(items, near, run_metal)
    best = None
    for index, item in enumerate(items):
        if item[0] != "via" or via_layers(item[3]) != (metal_order[1], run_metal) or (item[1], *item[2]) not in near:
            continue
        rest = items[:index] + items[index + 1:]
        kept = reach(rest, seeds, run_metal)
        length = metal_length(rest, kept, run_metal)
        if best is None or length < best[1]:
            best = (index, length, kept)
    if best is None or best[1] >= run_before:
        fail(f"{name}: no via of {gate.getInst().getName()}'s run can be lifted")
    index, length, kept = best
    lifted = items[index][2]
    landings = sorted((abs(node[2] - lifted[1]), node) for node in kept
                      if node[0] == run_metal and node[1] == lifted[0] and node[2] != lifted[1])
    if not landings:
        fail(f"{name}: no {run_metal} point of the gate's side below or above {lifted}")
    landing = landings[0][1][1:]
    up_via = next((item[3] for item in items if item[0] == "via" and via_layers(item[3]) == (run_metal, jumper_metal)),
                  None)
    if up_via is None:
        fail(f"{name} has no {run_metal} to {jumper_metal} via to copy")
    print(f"eco: {name}: {run_metal} on the gate's side {run_before / 1000:.2f} um before, {length / 1000:.2f} um after; "
          f"{metal_order[1]} via at ({lifted[0] / 1000}, {lifted[1] / 1000}) lifted to {up_via}, {jumper_metal} "
          f"down to ({landing[0] / 1000}, {landing[1] / 1000})")
    return items[:index] + items[index + 1:] + [
        ("via", run_metal, lifted, up_via),
        ("wire", jumper_metal, lifted, landing),
        ("via", run_metal, landing, up_via)]


def write_wire(net, items):
    odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for item in items:
        encoder.newPath(layers[item[1]], "ROUTED")
        encoder.addPoint(*item[2])
        if item[0] == "wire":
            encoder.addPoint(*item[3])
        elif item[0] == "via":
            encoder.addTechVia(block.getTech().findVia(item[3]))
        else:
            encoder.addRect(*item[3])
    encoder.end()


routing = parse_routing(os.environ["ECO_DEF"], set(nets))
for gate_name, (iterm, _) in gates.items():
    name = iterm.getNet().getName()
    routing[name] = add_jumper(name, routing[name], iterm)
for name, net in nets.items():
    write_wire(net, routing[name])
    tcl(f"check_antennas -net {name} -verbose")

rerouted = sorted(name for name, net in ((n.getName(), n) for n in block.getNets())
                  if before.get(name) != wire_digest(net))
for name, net in nets.items():
    report_lengths(name, net, "after")
print(f"eco: {len(rerouted)} nets rerouted: {' '.join(rerouted)}")
unrouted = [n.getName() for n in block.getNets() if n.getSigType() not in ("POWER", "GROUND")
            and len(n.getITerms()) + len(n.getBTerms()) > 1 and n.getWire() is None]
if unrouted:
    fail(f"{len(unrouted)} nets without wire: {unrouted[:10]}")
if len(rerouted) > reroute_limit:
    fail(f"{len(rerouted)} nets rerouted, more than {reroute_limit}")

design.writeDb(os.path.join(out, "final.odb"))
tcl(f"write_def {out}/final.def")
tcl(f"write_verilog {out}/final.v")
tcl(f"write_verilog -include_pwr_gnd {out}/final_pg.v")
tcl(f"write_boxes {out}/final_boxes.txt")

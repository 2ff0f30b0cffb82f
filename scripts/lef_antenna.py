# Adds antenna statements to each signal pin of the block's abstract, from the final database; run by make views as
#   ANTENNA_DATABASE=final.odb ANTENNA_INPUT=abstract.lef ANTENNA_OUTPUT=block.lef openroad -no_init -python -exit
# OpenROAD's abstract writer gives the block's pins no antenna figures, so that a chip-level router and antenna
# check would see no gate behind an input pin. For each pin this writes, from the cells on the pin's net inside the
# block (their LEF figures, as the database holds them):
#   ANTENNAGATEAREA          the gate area of every cell input on the net, in um2, on the pin's layer
#   ANTENNADIFFAREA          the diffusion area of every cell output and antenna diode on the net, in um2
#   ANTENNAPARTIALMETALAREA  the area of the net's routed wire inside the block on each metal, in um2: the sum of the
#                            router's segment rectangles, so overlaps at bends count twice (an overestimate)
# A signal pin whose net reaches no cell, or an abstract pin that the database lacks, stops the script.
import os
import re
import sys

import odb


def fail(message):
    print(f"lef antenna: {message}")
    print("ANTENNA FAIL")
    sys.exit(1)


def figures(block, name):
    term = block.findBTerm(name)
    if term is None:
        fail(f"the database has no port {name}")
    net = term.getNet()
    if net is None:
        fail(f"port {name} has no net")
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        diff += sum(area for area, _ in mterm.getDiffArea())
    if not net.getITerms():
        fail(f"the net of port {name} reaches no cell")
    metal = {}
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            segment = odb.dbWirePathShape()
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                metal[layer] = metal.get(layer, 0.0) + shape.getDX() * shape.getDY() / block.getDbUnitsPerMicron() ** 2
    return gate, diff, metal


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["ANTENNA_DATABASE"])
    block = database.getChip().getBlock()
    text = open(os.environ["ANTENNA_INPUT"]).read()
    pins = 0
    output = []
    position = 0
    for match in re.finditer(r"^(\s*)PIN (\S+)\n(.*?)^\s*END \2\s*$", text, re.S | re.M):
        indent, name, body = match.group(1), match.group(2), match.group(3)
        if "ANTENNA" in body:
            fail(f"pin {name} already has antenna statements")
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        use = re.search(r"^\s*USE SIGNAL ;\n", body, re.M)
        layer = re.search(r"^\s*LAYER (\S+) ;", body, re.M)
        if not use or not layer:
            fail(f"pin {name} has no USE SIGNAL line or no layer")
        gate, diff, metal = figures(block, name)
        lines = []
        pad = indent + "  "
        for metal_layer, area in sorted(metal.items()):
            lines.append(f"{pad}ANTENNAPARTIALMETALAREA {area:.4f} LAYER {metal_layer} ;")
        if diff > 0.0:
            lines.append(f"{pad}ANTENNADIFFAREA {diff:.4f} LAYER {layer.group(1)} ;")
        if gate > 0.0:
            lines.append(f"{pad}ANTENNAMODEL OXIDE1 ;")
            lines.append(f"{pad}  ANTENNAGATEAREA {gate:.4f} LAYER {layer.group(1)} ;")
        at = match.start(3) + use.end()
        output.append(text[position:at])
        output.append("".join(line + "\n" for line in lines))
        position = at
        pins += 1
    output.append(text[position:])
    if pins == 0:
        fail("the abstract has no signal pin")
    with open(os.environ["ANTENNA_OUTPUT"], "w") as handle:
        handle.write("".join(output))
    print(f"lef antenna: {pins} signal pins annotated")
    print("ANTENNA PASS")


main()

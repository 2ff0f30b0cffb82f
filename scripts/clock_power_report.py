#!/usr/bin/env python3
"""Clock network and register power of a routed layout.

usage: clock_power_report.py DEF INSTANCES_TSV ACTIVITY_TCL

DEF is the final database's DEF, INSTANCES_TSV the power check's per-instance table and ACTIVITY_TCL the
activity that the power check annotated. The tables go to standard output.
"""

import collections
import re
import sys

CLOCKS = ("clk_core", "clk_axi", "clk_wr")
TREE_INPUTS = {"A", "CLK"}
TREE_OUTPUTS = {"X", "Y", "GCLK"}
REGISTER = re.compile(r"sg13g2_.*df")
MACRO = re.compile(r"RM_IHPSG13")


def fail(message):
    print(f"clock power report: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# components, pins and nets of the DEF
def read_def(path):
    masters = {}
    nets = {}
    wires = {}
    section = None
    current = None
    layer_length = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s+- (\S+) (\S+)", line)
                if match:
                    masters[unescape(match.group(1))] = match.group(2)
            elif section == "nets":
                match = re.match(r"\s+- (\S+)(.*)", line)
                if match:
                    current = unescape(match.group(1))
                    nets[current] = [(unescape(inst), pin)
                                     for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
                    layer_length = wires.setdefault(current, collections.Counter())
                    line = match.group(2)
                    if "+ ROUTED" not in line:
                        continue
                    line = line[line.index("+ ROUTED"):]
                elif current is None:
                    continue
                else:
                    if not re.match(r"\s+\(", line) and "ROUTED" not in line and "NEW" not in line:
                        continue
                    if line.strip().startswith("("):
                        nets[current] += [(unescape(inst), pin)
                                          for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line)]
                        continue
                segment = re.search(r"(?:ROUTED|NEW) (\S+) (.*)", line)
                if segment:
                    layer = segment.group(1)
                    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment.group(2))
                    last = None
                    for x, y in points:
                        if last is not None:
                            x = last[0] if x == "*" else int(x)
                            y = last[1] if y == "*" else int(y)
                            layer_length[layer] += abs(x - last[0]) + abs(y - last[1])
                        else:
                            x, y = int(x), int(y)
                        last = (x, y)
    if not masters or not nets:
        fail(f"no components or nets read from {path}")
    return masters, nets, wires


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line.strip()}")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def main():
    if len(sys.argv) != 4:
        fail("usage: clock_power_report.py DEF INSTANCES_TSV ACTIVITY_TCL")
    masters, nets, wires = read_def(sys.argv[1])
    power = read_power(sys.argv[2])
    activity = read_activity(sys.argv[3])
    microns = 1000.0

    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def driver(net):
        for inst, pin in nets[net]:
            if inst != "PIN" and pin in TREE_OUTPUTS:
                return inst
        return None

    # walk each clock from its port through buffers, delay cells and clock gates
    tree = {}
    leaves = []
    sinks_of_leaf = {}
    depth_of = {}
    class_of = {}
    gates = []
    for clock in CLOCKS:
        port_nets = [net for net, pins in nets.items() if ("PIN", clock) in pins]
        if len(port_nets) != 1:
            fail(f"no single net on port {clock}")
        queue = [(port_nets[0], 0)]
        while queue:
            net, depth = queue.pop()
            tree[net] = (clock, depth)
            registers = 0
            macros = 0
            cells = []
            for inst, pin in nets[net]:
                if inst == "PIN":
                    continue
                master = masters.get(inst, "")
                if pin in TREE_INPUTS and (master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate")
                                           or master.startswith("sg13g2_inv") or master.startswith("sg13g2_slgcp")
                                           or master.startswith("sg13g2_lgcp")):
                    cells.append(inst)
                    depth_of[inst] = depth + 1
                    if "gcp" in master:
                        gates.append(inst)
                elif REGISTER.match(master) and pin == "CLK":
                    registers += 1
                elif MACRO.match(master):
                    macros += 1
            if registers or macros:
                leaves.append(net)
                sinks_of_leaf[net] = (registers, macros)
            for inst in cells:
                for pin in TREE_OUTPUTS:
                    out = pin_net.get((inst, pin))
                    if out:
                        queue.append((out, depth + 1))

    # class of each tree cell
    tree_cells = {}
    for net, (clock, depth) in tree.items():
        inst = driver(net)
        if inst is None:
            continue
        tree_cells[inst] = (clock, depth, net)
    children = collections.Counter()
    for net in tree:
        inst = driver(net)
        for load, pin in nets[net]:
            if load in tree_cells:
                children[inst] += 1
    for inst, (clock, depth, net) in tree_cells.items():
        master = masters[inst]
        if "gcp" in master:
            kind = "clock gate"
        elif net in sinks_of_leaf:
            kind = "leaf"
        elif master.startswith("sg13g2_dlygate") or "_balance_" in inst:
            kind = "root delay"
        elif children[inst] <= 1:
            kind = "root" if depth <= 3 else "branch (single load)"
        else:
            kind = "branch"
        class_of[inst] = kind

    def watts(inst, field):
        entry = power.get(inst)
        return entry[field] if entry else 0.0

    print("clock tree cells by clock and class")
    print()
    print(f"{'clock':10s} {'class':22s} {'cells':>6s} {'internal mW':>12s} {'switching mW':>13s} {'total mW':>9s}  sizes")
    totals = collections.Counter()
    groups = collections.defaultdict(list)
    for inst, kind in class_of.items():
        groups[(tree_cells[inst][0], kind)].append(inst)
    for (clock, kind), insts in sorted(groups.items()):
        internal = sum(watts(i, 1) for i in insts) * 1e3
        switching = sum(watts(i, 2) for i in insts) * 1e3
        total = sum(watts(i, 4) for i in insts) * 1e3
        sizes = collections.Counter(masters[i].replace("sg13g2_", "") for i in insts)
        size_text = ", ".join(f"{m} {n}" for m, n in sorted(sizes.items(), key=lambda x: -x[1]))
        print(f"{clock:10s} {kind:22s} {len(insts):6d} {internal:12.3f} {switching:13.3f} {total:9.3f}  {size_text}")
        totals["cells"] += len(insts)
        totals["internal"] += internal
        totals["switching"] += switching
        totals["total"] += total
    print(f"{'all':10s} {'':22s} {totals['cells']:6d} {totals['internal']:12.3f} {totals['switching']:13.3f} "
          f"{totals['total']:9.3f}")
    print()

    print("tree depth: cells at each level below the port")
    print()
    by_depth = collections.defaultdict(collections.Counter)
    for inst, (clock, depth, net) in tree_cells.items():
        by_depth[clock][depth] += 1
    for clock in CLOCKS:
        print(f"{clock}: " + ", ".join(f"{d}:{n}" for d, n in sorted(by_depth[clock].items())))
    print()

    print("leaf nets: sinks per leaf")
    print()
    for clock in CLOCKS:
        counts = [sum(sinks_of_leaf[n]) for n in leaves if tree[n][0] == clock and driver(n) in class_of]
        histogram = collections.Counter(counts)
        if counts:
            print(f"{clock}: {len(counts)} leaf nets, {sum(counts)} sinks, {sum(counts) / len(counts):.2f} a leaf; "
                  + ", ".join(f"{k} sinks: {v}" for k, v in sorted(histogram.items())))
    print()

    print("clock wire length by layer (um)")
    print()
    layers = collections.Counter()
    leaf_layers = collections.Counter()
    for net in tree:
        layers.update(wires.get(net, {}))
        if net in sinks_of_leaf:
            leaf_layers.update(wires.get(net, {}))
    for layer in sorted(layers):
        print(f"{layer:10s} all {layers[layer] / microns:12.0f}   leaf nets {leaf_layers[layer] / microns:12.0f}")
    print(f"{'total':10s} all {sum(layers.values()) / microns:12.0f}   leaf nets {sum(leaf_layers.values()) / microns:12.0f}")
    print()

    print("clock gates: registers held and open fraction")
    print()
    frequency = {clock: activity[clock][0] for clock in CLOCKS}
    for gate in sorted(gates):
        clock = tree_cells[gate][0]
        below = [pin_net[(gate, "GCLK")]]
        registers = []
        while below:
            net = below.pop()
            for inst, pin in nets[net]:
                master = masters.get(inst, "")
                if pin == "A" and inst in tree_cells:
                    below.append(tree_cells[inst][2])
                elif REGISTER.match(master) and pin == "CLK":
                    registers.append(inst)
        rates = [activity[f"{r}.CLK"][0] for r in registers if f"{r}.CLK" in activity]
        open_fraction = (sum(rates) / len(rates) / frequency[clock]) if rates else float("nan")
        print(f"{gate:48s} {clock:9s} {len(registers):5d} registers, {len(rates):5d} annotated, "
              f"open {open_fraction * 100:6.2f}%")
    print()

    print("registers: clock pin rate against data rate, by register name")
    print()
    register_groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for inst, master in masters.items():
        if not REGISTER.match(master):
            continue
        clock_rate = activity.get(f"{inst}.CLK", (None,))[0]
        data_rate = activity.get(f"{inst}.Q", (0.0,))[0]
        if clock_rate is None:
            continue
        name = re.sub(r"\[\d+\]", "[]", inst.split("$")[0])
        group = register_groups[name]
        group[0] += 1
        group[1] += clock_rate
        group[2] += data_rate
        group[3] += watts(inst, 4)
    ranked = sorted(register_groups.items(), key=lambda item: -item[1][3])
    print(f"{'register':60s} {'bits':>5s} {'clock MHz':>10s} {'Q MHz':>8s} {'Q/clock':>8s} {'mW':>7s}")
    for name, (bits, clock_rate, data_rate, total) in ranked[:40]:
        print(f"{name[:60]:60s} {bits:5d} {clock_rate / bits / 2e6:10.2f} {data_rate / bits / 2e6:8.3f} "
              f"{data_rate / clock_rate if clock_rate else 0:8.4f} {total * 1e3:7.3f}")
    print()

    print("the 20 instances with the most power")
    print()
    top = sorted(power.items(), key=lambda item: -item[1][4])[:20]
    for inst, (cell, internal, switching, leakage, total) in top:
        print(f"{inst[:56]:56s} {cell:32s} {total * 1e3:7.3f} mW ({internal * 1e3:.3f} internal, "
              f"{switching * 1e3:.3f} switching) {class_of.get(inst, '')}")


if __name__ == "__main__":
    main()

import re
import sys

SCD = re.compile(r"\.SCD\(((?:\\\S+ )|[^()\s]+)\)")


def verilog_name(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance_span(text, name):
    match = re.search(r"\s" + re.escape(verilog_name(name)) + r"\s*\(", text)
    if match is None:
        sys.exit(f"scan_shift_break: instance {name} is not in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: scan_shift_break.py NETLIST MEMBERS CHAIN OUTPUT")
    netlist, members_path, chain, output = sys.argv[1:]
    with open(netlist) as handle:
        text = handle.read()
    members = []
    with open(members_path) as handle:
        for line in handle:
            fields = line.split(maxsplit=2)
            if fields[0] == chain:
                members.append(fields[2].strip())
    if len(members) < 3:
        sys.exit(f"scan_shift_break: chain {chain} has {len(members)} flops, too few to break")

    # the middle flop takes the scan data of the flop before it, which drops that flop from the chain
    skipped = members[len(members) // 2 - 1]
    target = members[len(members) // 2]
    start, end = instance_span(text, skipped)
    source = SCD.search(text, start, end)
    start, end = instance_span(text, target)
    link = SCD.search(text, start, end)
    if source is None or link is None:
        sys.exit("scan_shift_break: no SCD connection found")
    text = text[:link.start(1)] + source.group(1) + text[link.end(1):]

    with open(output, "w") as handle:
        handle.write(text)
    skipped = skipped.replace("\\", "")
    print(f"broken netlist: chain {chain} of {len(members)} flops bypasses {skipped}")


main()

import re
import sys


def bad_lef(source, target):
    text = open(source).read()
    height = float(re.search(r"SIZE [\d.]+ BY ([\d.]+) ;", text).group(1))
    pin = re.search(r"PIN (?!VDD|VSS)\S+.*?RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text, re.S)
    x0, _, x1, _ = pin.group(1, 2, 3, 4)
    moved = f"{x0} {height - 0.72:.2f} {x1} {height:.2f}"
    text = text[:pin.start(1)] + moved + text[pin.end(4):]
    text = text.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n", 1)
    open(target, "w").write(text)


def bad_lef_antenna(source, target):
    # the first input pin loses its antenna figures
    text = open(source).read()
    pin = re.search(r"^\s*PIN (\S+)\n\s*DIRECTION INPUT ;\n(.*?)^\s*END \1\s*$", text, re.S | re.M)
    body = re.sub(r"^\s*ANTENNA.*\n", "", pin.group(2), flags=re.M)
    text = text[:pin.start(2)] + body + text[pin.end(2):]
    open(target, "w").write(text)


def bad_liberty(source, target):
    text = open(source).read()
    arc = re.search(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("(-?[\d.]+)"\)', text)
    text = text[:arc.start(1)] + f"{float(arc.group(1)) + 1.0:.5f}" + text[arc.end(1):]
    open(target, "w").write(text)


if __name__ == "__main__":
    kind, source, target = sys.argv[1:4]
    {"lef": bad_lef, "lef-antenna": bad_lef_antenna, "liberty": bad_liberty}[kind](source, target)

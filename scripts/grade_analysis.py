"""Summarises the tables that scripts/grade_timing.tcl writes: the worst slack and the endpoints near failing in
each path group, and each macro's clock lead with the room its input and read-register paths leave for it.

    grade_analysis.py SLOW_SETUP.tsv FAST_HOLD.tsv [FAST_SETUP_ARRIVALS.tsv] > summary.txt

A table without a path row, a row it cannot read or a macro without arrivals fails the run.
"""
import statistics
import sys

MACRO = "u_macro"
# the tree stage keeps this much setup slack on every macro input when it raises a lead
INPUT_RESERVE = 2.0
INPUT_PINS = ("A_ADDR", "A_DIN", "A_WEN", "A_REN", "A_MEN", "A_BM", "A_BIST", "A_DLY")
GROUPS = [
    ("SRAM read", lambda s, e, lc, cc: is_macro_pin(s)),
    ("SRAM inputs", lambda s, e, lc, cc: is_macro_pin(e)),
    ("clk_axi paths", lambda s, e, lc, cc: "clk_axi" in (lc, cc)),
    ("ports", lambda s, e, lc, cc: "/" not in s or "/" not in e),
    ("bank select and aligner", lambda s, e, lc, cc: e.startswith(("u_database", "u_window_aligner"))),
    ("step generator", lambda s, e, lc, cc: e.startswith("u_step_generator")),
    ("overlap accumulator", lambda s, e, lc, cc: e.startswith(("u_horizontal_accumulator", "u_vertical_accumulator"))),
    ("normalizer", lambda s, e, lc, cc: e.startswith("u_normalizer")),
    ("other", lambda s, e, lc, cc: True),
]


def fail(text):
    print(f"GRADE ANALYSIS FAIL: {text}")
    sys.exit(1)


def is_macro_pin(pin):
    return f".{MACRO}/" in pin


def macro_of(pin):
    return pin.split("/")[0]


def read(path):
    paths, registers, macros = [], {}, {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "path" and len(fields) == 6:
                    paths.append((float(fields[1]), fields[2], fields[3], fields[4], fields[5]))
                elif fields[0] == "register" and len(fields) == 4:
                    registers.setdefault(fields[1], []).append(float(fields[3]))
                elif fields[0] == "macro" and len(fields) == 5:
                    macros[fields[1].replace("\\[", "[").replace("\\]", "]")] = tuple(float(f) for f in fields[2:])
                else:
                    fail(f"{path}:{number}: unreadable line {line.strip()!r}")
            except ValueError:
                fail(f"{path}:{number}: unreadable number in {line.strip()!r}")
    if not paths:
        fail(f"{path}: no path rows")
    if not macros:
        fail(f"{path}: no macro arrivals")
    return paths, registers, macros


def group_of(path):
    _, start, end, launch, capture = path
    for name, test in GROUPS:
        if test(start, end, launch, capture):
            return name
    return "other"


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: grade_analysis.py SLOW_SETUP.tsv FAST_HOLD.tsv [FAST_SETUP.tsv]")
    setup, slow_registers, slow_macros = read(sys.argv[1])
    hold, fast_registers, fast_macros = read(sys.argv[2])

    print(f"setup, slow corner, from {sys.argv[1]}")
    print(f"{'group':26s} {'worst ns':>9s} {'failing':>8s} {'< 0.5':>6s} {'< 1.0':>6s}  worst endpoint")
    by_group = {}
    for path in setup:
        by_group.setdefault(group_of(path), []).append(path)
    for name, _ in GROUPS:
        items = by_group.get(name, [])
        if not items:
            print(f"{name:26s} {'-':>9s} {0:8d} {0:6d} {0:6d}  no endpoint within the listed reach")
            continue
        worst = min(items)
        print(f"{name:26s} {worst[0]:9.3f} {sum(p[0] < 0 for p in items):8d} {sum(p[0] < 0.5 for p in items):6d} "
              f"{sum(p[0] < 1.0 for p in items):6d}  {worst[2]} from {worst[1]}")
    print(f"{'all':26s} {min(setup)[0]:9.3f} {sum(p[0] < 0 for p in setup):8d} {sum(p[0] < 0.5 for p in setup):6d} "
          f"{sum(p[0] < 1.0 for p in setup):6d}")
    failing = [p[0] for p in setup if p[0] < 0]
    print(f"total negative slack {sum(failing):.3f} ns")

    if "clk_core" not in slow_registers or "clk_core" not in fast_registers:
        fail("no clk_core register arrivals")
    slow_mean = statistics.mean(slow_registers["clk_core"])
    fast_mean = statistics.mean(fast_registers["clk_core"])
    print()
    print(f"clk_core registers: mean arrival {slow_mean:.3f} ns slow (latest edge), {fast_mean:.3f} ns fast "
          f"(earliest edge)")
    print(f"{'macro':40s} {'A_CLK slow':>10s} {'lead slow':>9s} {'A_CLK fast':>10s} {'lead fast':>9s} "
          f"{'read':>7s} {'inputs':>7s} {'rd hold':>7s} {'room':>6s}")
    for macro in sorted(slow_macros):
        if macro not in fast_macros:
            fail(f"{macro} has no fast arrival")
        lead_slow = slow_mean - slow_macros[macro][0]
        lead_fast = fast_mean - fast_macros[macro][0]
        read_slack, input_slack = slow_macros[macro][1:]
        hold_slack = fast_macros[macro][1]
        # a further lead of L at the slow corner takes L from the input setup slack, which must keep the tree
        # stage's reserve, and L times the fast-to-slow ratio of the lead from the read registers' hold slack
        ratio = lead_fast / lead_slow if lead_slow > 0 else 1.0
        room = min(input_slack - INPUT_RESERVE, hold_slack / ratio if ratio > 0 else float("inf"))
        print(f"{macro:40s} {slow_macros[macro][0]:10.3f} {lead_slow:9.3f} {fast_macros[macro][0]:10.3f} {lead_fast:9.3f} "
              f"{read_slack:7.3f} {input_slack:7.3f} {hold_slack:7.3f} {room:6.2f}")
    print("read, inputs: worst setup slack at the slow corner of the paths from the macro's data pins and into its "
          "address, data, enable and BIST inputs; rd hold: worst hold slack at the fast corner of the paths "
          "from its data pins; room: further lead at the slow corner before the inputs reach the 2.0 ns reserve or the "
          "read hold reaches 0")


if __name__ == "__main__":
    main()

#!/bin/bash
# Antenna probe of a GDS with a stricter copy of the kit's antenna deck: usage antenna_probe.sh GDS TOP WORKDIR
# The kit's deck counts a net's driver as a protection diode at every layer, even where only a higher metal joins
# the driver to the gate. The copy, made at run time in WORKDIR from the kit's deck, counts a diode only at the
# layers where it is already joined, so that each gate's cumulative ratio is what it sees while each metal is
# etched. The sign-off tool does not run it. This is a probe, not a check: it prints every marker with its
# cumulative ratio, and fails only when the deck cannot run or its report cannot be read.
set -euo pipefail
gds=$1
top=$2
work=$3
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}

# the kit's deck reads a relative report path from the input's folder
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work/antenna.lyrdb"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
# the three edits must each have taken, or the copy is the kit's deck under another name
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area('; do
  if ! grep -qF "$pattern" "$work/strict.drc"; then
    echo "antenna probe: the kit's antenna deck has changed, and the edit '$pattern' did not take"
    exit 1
  fi
done
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
    > "$work/strict.log" 2>&1 || { tail -n 20 "$work/strict.log"; echo "antenna probe: the deck failed"; exit 1; }
"$python" - "$work/antenna.lyrdb" "$work/markers.txt" <<'PY'
import sys
import klayout.db
import klayout.rdb as rdb

report = rdb.ReportDatabase("antenna")
report.load(sys.argv[1])
total = 0
with open(sys.argv[2], "w") as markers:
    for category in report.each_category():
        if category.num_items() == 0:
            continue
        for item in report.each_item_per_category(category.rdb_id()):
            values = {report.tag_name(value.tag_id): value for value in item.each_value() if value.tag_id}
            shapes = [value for value in item.each_value() if not value.tag_id]
            cumulative = max((float(str(value).split(":")[1]) for name, value in values.items()
                              if name.startswith("sum_")), default=float("nan"))
            print(f"antenna probe: {category.name()} cumulative ratio {cumulative:.2f} at "
                  f"{str(shapes[0]) if shapes else '?'}")
            if not shapes or not (shapes[0].is_polygon() or shapes[0].is_box()):
                sys.exit(f"antenna probe: the marker of {category.name()} has no gate shape")
            box = shapes[0].polygon().bbox() if shapes[0].is_polygon() else shapes[0].box()
            markers.write(f"{category.name()} {cumulative:.2f} {box.left} {box.bottom} {box.right} {box.top}\n")
            total += 1
print(f"antenna probe: {total} markers in {report.num_items()} report items")
PY

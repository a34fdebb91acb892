# Count the markers of a DRC run by rule
import glob
import re
import sys
import xml.etree.ElementTree as tree

run_dir, macro_list, record = sys.argv[1:4]
macro_rules = set(sys.argv[4:])
reports = sorted(glob.glob(f"{run_dir}/*_full.lyrdb"))
if not reports:
    raise SystemExit(f"drc summary: no finished report in {run_dir}")

boxes = []
with open(macro_list) as listing:
    for line in listing:
        name, *corners = line.split()
        boxes.append((name, *map(float, corners)))

def in_macro(text):
    x, y = map(float, re.search(r"(-?[\d.]+),(-?[\d.]+)", text).groups())
    return any(left <= x <= right and bottom <= y <= top for _, left, bottom, right, top in boxes)

# Markers of the rules that the kit's macro layouts break themselves count apart when they lie inside a macro
counts = {}
for report in reports:
    root = tree.parse(report).getroot()
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        value = item.find("values")[0].text
        key = (rule, rule in macro_rules and in_macro(value))
        counts[key] = counts.get(key, 0) + 1

lines = [f"{rule:32s} {count}{' inside the kit macros' if inside else ''}"
         for (rule, inside), count in sorted(counts.items())]
own = sum(count for (rule, inside), count in counts.items() if not inside)
lines.append(f"markers {own} outside the kit macros' own layout, {sum(counts.values()) - own} inside it")
with open(record, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if own else 0)

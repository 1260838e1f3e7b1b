import sys
import xml.etree.ElementTree as tree

reports = sys.argv[1:]
if not reports:
    sys.exit("no DRC report")
counts = {}
for report in reports:
    root = tree.parse(report).getroot()
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        print(f"{rule} {item.findtext('values/value')}")
print("markers: " + (", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"))

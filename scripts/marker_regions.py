# ============================================================================
# marker_regions.py
# The detailed router's markers of the slice top by region, type and bin
# ============================================================================
# Usage: python3 scripts/marker_regions.py build/evf_top/reports/5_route_drc.rpt
# Each marker is counted once, in the first region of the list that holds
# its centre; the region edges are those of flow/evf_top.floorplan.tcl.
import re, sys, collections
regions = [
    ("west edge strip", 0, 5.76, 0, 191), ("east edge strip", 382.4, 389, 0, 191),
    ("west channel", 139.3, 150.95, 0, 191), ("east channel", 237.3, 248.9, 0, 191),
    ("between SRAMs", 189.1, 199.2, 140, 191),
    ("north region", 150.9, 237.3, 108, 191), ("south region", 150.9, 237.3, 0, 21.6),
    ("over tiles", 0, 389, 0, 191),
]
text = open(sys.argv[1]).read()
items = re.findall(r"violation type:\s*(.+?)\n.*?bbox\s*=\s*\(\s*([\d.]+),\s*([\d.]+)\s*\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\s*\)\s*on Layer\s*(\S+)", text, re.S)
count = collections.Counter(); kinds = collections.Counter(); fine = collections.Counter()
for kind, x1, y1, x2, y2, layer in items:
    x = (float(x1) + float(x2)) / 2; y = (float(y1) + float(y2)) / 2
    for name, xa, xb, ya, yb in regions:
        if xa <= x <= xb and ya <= y <= yb:
            count[name] += 1; break
    kinds[(kind.strip(), layer)] += 1
    fine[(int(x // 10) * 10, int(y // 10) * 10)] += 1
print(len(items), "markers;", ", ".join(f"{k} {v}" for k, v in count.most_common()))
print("types:", ", ".join(f"{k[0]}/{k[1]} {v}" for k, v in kinds.most_common(8)))
print("10 um bins:", ", ".join(f"({x},{y}) {v}" for (x, y), v in fine.most_common(12)))

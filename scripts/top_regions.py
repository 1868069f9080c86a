# ============================================================================
# top_regions.py
# Cell area by region and by 10 um bin of the slice top's free area
# ============================================================================
# Usage: openroad -python -exit scripts/top_regions.py DATABASE.odb
# Prints, for the regions between the partitions, the share of the free
# area (partitions and SRAMs left out) that standard cells take, taps and
# fill left out, with the five fullest 10 um bins and the signal pins of
# the cells whose centres lie in them; then the cells counted by centre in
# the thin regions of the floorplan. The region edges are those of
# flow/evf_top.floorplan.tcl.
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
B = 10.0
die = block.getDieArea()
nx = int(die.xMax() / dbu // B) + 1
ny = int(die.yMax() / dbu // B) + 1
cell = [[0.0] * ny for _ in range(nx)]
block_area = [[0.0] * ny for _ in range(nx)]
pins = [[0] * ny for _ in range(nx)]
def spread(grid, x0, y0, x1, y1):
    for i in range(int(x0 // B), min(nx, int(x1 // B) + 1)):
        for j in range(int(y0 // B), min(ny, int(y1 // B) + 1)):
            ox = min(x1, (i + 1) * B) - max(x0, i * B)
            oy = min(y1, (j + 1) * B) - max(y0, j * B)
            if ox > 0 and oy > 0:
                grid[i][j] += ox * oy
for inst in block.getInsts():
    b = inst.getBBox()
    x0, y0, x1, y1 = b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu
    m = inst.getMaster()
    if m.isBlock():
        spread(block_area, x0, y0, x1, y1)
        continue
    if m.getName().startswith("TAPCELL") or m.getName().startswith("FILL"):
        continue
    spread(cell, x0, y0, x1, y1)
    i, j = int((x0 + x1) / 2 // B), int((y0 + y1) / 2 // B)
    pins[i][j] += sum(1 for it in inst.getITerms() if it.getNet() is not None and it.getNet().getSigType() in ("SIGNAL", "CLOCK"))
regions = {
    "west channel": (139, 151, 20, 110),
    "east channel": (237, 249, 20, 110),
    "between SRAMs": (185, 205, 140, 190),
    "north region": (151, 237, 108, 190),
    "south region": (151, 237, 0, 22),
}
for name, (xa, xb, ya, yb) in regions.items():
    rows = []
    for i in range(int(xa // B), int(xb // B) + 1):
        for j in range(int(ya // B), int(yb // B) + 1):
            free = B * B - block_area[i][j]
            if free < 20: continue
            rows.append((100 * cell[i][j] / free, i * B, j * B, pins[i][j], free))
    rows.sort(reverse=True)
    tot_c = sum(cell[int(r[1] // B)][int(r[2] // B)] for r in rows); tot_f = sum(r[4] for r in rows)
    print(f"{name:14s} {100*tot_c/max(tot_f,1):5.1f}% avg over {len(rows)} bins; hottest: " +
          ", ".join(f"{p:.0f}%@({x:.0f},{y:.0f}) {n}pins" for p, x, y, n, f in rows[:5]))
allrows = [(100 * cell[i][j] / (B*B - block_area[i][j]), i*B, j*B) for i in range(nx) for j in range(ny) if B*B - block_area[i][j] >= 20]
print("bins over 70%:", sum(1 for r in allrows if r[0] > 70), " over 60%:", sum(1 for r in allrows if r[0] > 60))

# Cells counted by centre in the thin regions
thin = {
  "west edge strip": (0, 5.76, 0, 190.08), "east edge strip": (382.46, 388.23, 0, 190.08),
  "west row channel": (5.76, 139.4, 89.9, 99.36), "east row channel": (248.83, 382.46, 89.9, 99.36),
  "south margin": (5.76, 382.46, 0, 3.53), "north margin": (5.76, 382.46, 185.76, 190.08),
  "west channel": (139.4, 150.91, 0, 190.08), "east channel": (237.31, 248.83, 0, 190.08),
  "centre column": (150.91, 237.31, 0, 190.08),
}
stats = {k: [0, 0.0, 0] for k in thin}
for inst in block.getInsts():
    m = inst.getMaster()
    if m.isBlock() or m.getName().startswith("TAPCELL"): continue
    b = inst.getBBox(); x = (b.xMin() + b.xMax()) / 2 / dbu; y = (b.yMin() + b.yMax()) / 2 / dbu
    for k, (xa, xb, ya, yb) in thin.items():
        if xa <= x < xb and ya <= y < yb:
            s = stats[k]; s[0] += 1; s[1] += m.getWidth() * m.getHeight() / dbu / dbu
            s[2] += inst.isFixed(); break
for k, (n, a, f) in stats.items():
    xa, xb, ya, yb = thin[k]
    print(f"{k:18s} {n:6d} cells ({f} fixed) {a:8.1f} um2 of {(xb-xa)*(yb-ya):8.1f}")

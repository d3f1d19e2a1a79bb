import os

table = os.environ["FLOORPLAN"]
regions = []
for line in open(table):
    if line.startswith("#") or not line.strip():
        continue
    name, prefixes, x0, y0, x1, y1 = line.split("\t")
    ctx.createRectangularRegion(name, int(x0), int(y0), int(x1), int(y1))
    regions.append((name, tuple(prefixes.split(","))))

counts = {name: 0 for name, _ in regions}
for cell_name, cell in ctx.cells:
    for name, prefixes in regions:
        if cell_name.startswith(prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

for name, _ in regions:
    if counts[name] == 0:
        raise SystemExit(f"floorplan: region {name} matches no cell")
    print(f"floorplan: {counts[name]} cells in region {name}")

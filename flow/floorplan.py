# Floorplan for nextpnr-ecp5 (run with --pre-place): the receiver at the left
# edge beside its pins, the link at the right edge beside its pins, and each
# path (NCO, FFT, estimator and cleanup of one unit) in its own band of
# columns so that its delay lines, twiddles and bin buffer stay together.
# The bands overlap a little to leave the placer some room, and every band
# spans the full height, so each takes its share of every block RAM and
# multiplier row.

regions = {
    "receiver": (0, 0, 26, 95),
    "link": (96, 0, 125, 95),
    "path0": (10, 0, 56, 95),
    "path1": (44, 0, 90, 95),
    "path2": (78, 0, 124, 95),
}
for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

prefixes = [
    ("u_rx.", "receiver"),
    ("u_link.", "link"),
    ("g_path[0].", "path0"),
    ("g_path[1].", "path1"),
    ("g_path[2].", "path2"),
]
counts = {name: 0 for name in regions}
for name, cell in ctx.cells:
    if cell.type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL", "ECLKSYNCB",
                     "CLKDIVF", "TRELLIS_ECLKBUF", "DELAYG"):
        continue
    for prefix, region in prefixes:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print(f"floorplan: {count} cells in {region}")
    if count == 0:
        raise RuntimeError(f"floorplan region {region} got no cells")

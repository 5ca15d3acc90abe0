# Floorplan for nextpnr-ecp5 (run with --pre-place): the receiver at the left
# edge beside its pins and the link, with its copy of the sample stream
# stage, at the right edge beside its pins. Bands
# of columns for the three paths were tried as well, but the static placer's
# strict legaliser had not finished after 30 minutes with them, so the paths
# are left to the placer.

# the radio pins sit in rows 11 to 20 of the left edge and the baseband pins
# in rows 14 to 35 of the right edge
regions = {
    "receiver": (0, 0, 26, 45),
    "link": (96, 4, 125, 60),
}
for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

prefixes = [
    ("u_rx.", "receiver"),
    ("u_link.", "link"),
    ("link_stage_", "link"),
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

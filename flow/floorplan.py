# Floorplan for nextpnr-ecp5, run with --pre-place.
#
# The receiver sits at the left edge beside its pins and the link, with its
# copy of the sample stream stage, at the right edge beside its pins. Only
# logic cells are held to the regions, and the path groups are left to the
# placer. FLOORPLAN=bands gives each path group (its NCO, FFT, cleanup and
# estimator) a horizontal band across the die along the block RAM rows
# (y 22, 46, 70, 82) and multiplier rows (y 10, 34, 58), and
# FLOORPLAN=overlap lets the bands share rows. Neither got through the
# placers' legalisers (runs/pnr/06-area-and-floorplan.md), so both stay
# only for those experiments.
import os

variant = os.environ.get("FLOORPLAN", "edges")

regions = {
    "receiver": (0, 0, 26, 45),
    "link": (96, 4, 125, 60),
}
prefixes = [
    ("u_rx.", "receiver"),
    ("u_link.", "link"),
    ("link_stage_", "link"),
]
if variant == "bands":
    regions.update({
        "path0": (0, 0, 126, 27),
        "path1": (0, 28, 126, 52),
        "path2": (0, 53, 126, 95),
    })
    prefixes += [(f"g_path[{p}].", f"path{p}") for p in range(3)]
elif variant == "overlap":
    regions.update({
        "path0": (0, 0, 126, 40),
        "path1": (0, 22, 126, 72),
        "path2": (0, 52, 126, 95),
    })
    prefixes += [(f"g_path[{p}].", f"path{p}") for p in range(3)]
elif variant != "edges":
    raise RuntimeError(f"floorplan: unknown variant {variant}")

for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

logic_types = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "TRELLIS_SLICE")
counts = {name: 0 for name in regions}
for name, cell in ctx.cells:
    if cell.type not in logic_types:
        continue
    for prefix, region in prefixes:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

print(f"floorplan: variant {variant}")
for region, count in counts.items():
    print(f"floorplan: {count} cells in {region}")
    if count == 0:
        raise RuntimeError(f"floorplan region {region} got no cells")

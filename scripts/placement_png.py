#!/usr/bin/env python3
"""Draw the placed cells of a routed nextpnr JSON, coloured by top-level unit, with the floorplan regions."""

import argparse
import json
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.patches as patches  # noqa: E402
import matplotlib.pyplot as plt  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
from regions import VARIANTS, unit_of  # noqa: E402

LABELS = [
    ("receiver", r"^u_rx$"),
    ("path group 0", r"^g_path\[0\]\."),
    ("path group 1", r"^g_path\[1\]\."),
    ("path group 2", r"^g_path\[2\]\."),
    ("loop engine", r"^u_loop$"),
    ("mapper and link", r"^u_link$"),
    ("registers", r"^u_regs$"),
    ("clocking", r"^u_clocking$"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    parser.add_argument("--floorplan", default=os.environ.get("FLOORPLAN", "edges"),
                        help="variant whose regions are outlined")
    args = parser.parse_args()
    if args.floorplan not in VARIANTS:
        print(f"placement_png: unknown floorplan variant {args.floorplan}")
        return 1

    design = json.load(open(args.routed))
    module = next(m for m in design["modules"].values() if m.get("cells"))
    points = {label: ([], []) for label, _ in LABELS}
    points["other"] = ([], [])
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        unit = unit_of(name)
        label = next((label for label, pattern in LABELS if re.search(pattern, unit)), "other")
        points[label][0].append(int(match.group(1)))
        points[label][1].append(int(match.group(2)))
    if not any(xs for xs, _ in points.values()):
        print("placement_png: no placed cell found")
        return 1

    figure, axes = plt.subplots(figsize=(7, 6), dpi=80)
    for label, (xs, ys) in points.items():
        if xs:
            axes.scatter(xs, ys, s=1.5, label=f"{label} ({len(xs)})", alpha=0.6)

    # region outlines, both corners inclusive
    for region, (x0, y0, x1, y1) in VARIANTS[args.floorplan]["regions"].items():
        axes.add_patch(patches.Rectangle((x0 - 0.5, y0 - 0.5), x1 - x0 + 1, y1 - y0 + 1,
                                         fill=False, edgecolor="black", linewidth=0.8))
        axes.text(x0 + 0.5, y0 + 1.5, region, fontsize=6, verticalalignment="top")

    axes.invert_yaxis()
    axes.set_xlabel("column")
    axes.set_ylabel("row")
    axes.set_title(args.title, fontsize=9)
    axes.legend(fontsize=7, markerscale=5, loc="upper center", bbox_to_anchor=(0.5, -0.1), ncol=3)
    figure.tight_layout()
    figure.savefig(args.png)
    return 0


if __name__ == "__main__":
    sys.exit(main())

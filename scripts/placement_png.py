#!/usr/bin/env python3
"""Draw the placed cells of a routed nextpnr JSON, coloured by top-level unit."""

import argparse
import json
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402

UNITS = [
    ("receiver", r"^u_rx\."),
    ("path 0 and 1 (unit 0)", r"^g_path\[0\]\."),
    ("path 2 and 3 (unit 1)", r"^g_path\[1\]\."),
    ("path 4 and 5 (unit 2)", r"^g_path\[2\]\."),
    ("loop engine", r"^u_loop\."),
    ("mapper and link", r"^(u_link\.|link_stage_)"),
    ("registers", r"^u_regs\."),
    ("clocking", r"^u_clocking\."),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    design = json.load(open(args.routed))
    module = next(m for m in design["modules"].values() if m.get("cells"))
    points = {name: ([], []) for name, _ in UNITS}
    points["other"] = ([], [])
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        unit = next((label for label, pattern in UNITS if re.search(pattern, name)), "other")
        points[unit][0].append(int(match.group(1)))
        points[unit][1].append(int(match.group(2)))
    if not any(xs for xs, _ in points.values()):
        print("placement_png: no placed cell found")
        return 1

    figure, axes = plt.subplots(figsize=(7, 6), dpi=80)
    for label, (xs, ys) in points.items():
        if xs:
            axes.scatter(xs, ys, s=1.5, label=f"{label} ({len(xs)})", alpha=0.6)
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

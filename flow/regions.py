# Units and placement regions of dfc_top, shared by the floorplan and the scripts
import re

# Top-level copies of the stream stage that belong with the unit they feed.
# Every other cell without a hierarchy prefix counts as "top".
TOP_LEVEL_UNITS = [
    ("link_stage_", "u_link"),
    ("link_tag", "u_link"),
    ("link_reset", "u_link"),
    ("mapper_lookup", "u_link"),
    ("regs_stage_", "u_regs"),
    ("regs_reset", "u_regs"),
    ("loop_stage_", "u_loop"),
    ("loop_reset", "u_loop"),
    ("receiver_reset", "u_rx"),
]

UNIT_PATTERN = re.compile(r"^((?:g_\w+\[\d+\]\.)*u_\w+)\.")

# Copies that a path group's generate block holds outside its units (stage,
# reset, schedule and lookup copies) count as the group's own "top".
GROUP_PATTERN = re.compile(r"^(g_path\[\d+\])\.")


def unit_of(name):
    match = UNIT_PATTERN.match(name)
    if match:
        return match.group(1)
    for prefix, unit in TOP_LEVEL_UNITS:
        if name.startswith(prefix):
            return unit
    match = GROUP_PATTERN.match(name)
    if match:
        return match.group(1) + ".top"
    return "top"


# Input ports over which the packer keeps a cell with its driver, and the
# driver's output ports
CLUSTER_PORTS = {
    "FCI": ("FCO",),
    "DI": ("F", "OFX"),
    "WD": ("WDO0", "WDO1", "WDO2", "WDO3"),
    "WAD0": ("WADO0",), "WAD1": ("WADO1",), "WAD2": ("WADO2",), "WAD3": ("WADO3",),
    "WRE": ("WREO",), "WCK": ("WCKO",),
}


# Every unit must fit its region with a tenth more logic and memory.
GROWTH = (11, 10)

# Rectangles are (x0, y0, x1, y1), both corners included, in nextpnr's grid
# of 126 columns by 95 rows. Each variant maps a unit pattern to a region;
# units that match none are left to the placer.
EDGES = {
    "regions": {
        "receiver": (0, 0, 26, 45),
        "link": (96, 4, 125, 60),
    },
    "units": [
        (r"^u_rx$", "receiver"),
        (r"^u_link$", "link"),
    ],
}

BANDS = {
    "regions": {
        **EDGES["regions"],
        "path0": (0, 0, 126, 27),
        "path1": (0, 28, 126, 52),
        "path2": (0, 53, 126, 95),
    },
    "units": EDGES["units"] + [(rf"^g_path\[{p}\]\.", f"path{p}") for p in range(3)],
}

OVERLAP = {
    "regions": {
        **EDGES["regions"],
        "path0": (0, 0, 126, 40),
        "path1": (0, 22, 126, 72),
        "path2": (0, 52, 126, 95),
    },
    "units": BANDS["units"],
}

# Three column slabs the full height of the die, one per path group, so that
# each group has its own third of every block RAM and multiplier row. The
# receiver and the link sit inside the outer slabs beside their pins, and the
# loop engine in the middle of the centre slab, nearest to all three groups.
# The register block straddles the two left slabs above the SPI pins.
SLABS = {
    "regions": {
        "path0": (0, 0, 40, 94),
        "path1": (41, 0, 86, 94),
        "path2": (87, 0, 125, 94),
        "receiver": (0, 2, 11, 30),
        "link": (110, 4, 125, 45),
        "loop": (41, 30, 86, 70),
        "registers": (20, 60, 60, 94),
    },
    "units": [
        (r"^g_path\[0\]\.", "path0"),
        (r"^g_path\[1\]\.", "path1"),
        (r"^g_path\[2\]\.", "path2"),
        (r"^u_rx$", "receiver"),
        (r"^u_link$", "link"),
        (r"^u_loop$", "loop"),
        (r"^u_regs$", "registers"),
    ],
}

# The same slabs, with the cells that synthesis shares between path groups
# left to the placer
SLABS_FREE = {**SLABS, "free_shared": True}

# The same slabs with the loop engine spread over the middle rows of all
# three, because it congested the centre slab when held inside it
SLABS_WIDE = {**SLABS, "regions": {**SLABS["regions"], "loop": (21, 40, 106, 70)}}

VARIANTS = {
    "slabs": SLABS,
    "slabs_free": SLABS_FREE,
    "slabs_wide": SLABS_WIDE,
    "edges": EDGES,
    "bands": BANDS,
    "overlap": OVERLAP,
}


def region_of(unit, variant):
    for pattern, region in VARIANTS[variant]["units"]:
        if re.search(pattern, unit):
            return region
    return None

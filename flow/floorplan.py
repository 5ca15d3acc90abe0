# Floorplan for nextpnr-ecp5, run with --pre-place
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from miso_placement import hold_miso_flop  # noqa: E402
from regions import CLUSTER_PORTS, GROWTH, VARIANTS, region_of, unit_of  # noqa: E402

variant = os.environ.get("FLOORPLAN", "edges")
if variant not in VARIANTS:
    raise RuntimeError(f"floorplan: unknown variant {variant}")
regions = VARIANTS[variant]["regions"]
for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# capacity from the chip database
held = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
sites = collections.defaultdict(collections.Counter)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in held:
        location = ctx.getBelLocation(bel)
        sites[kind][(location.x, location.y)] += 1


def inside(region, x, y):
    x0, y0, x1, y1 = regions[region]
    return x0 <= x <= x1 and y0 <= y <= y1


def capacity(names):
    total = collections.Counter()
    for kind, counts in sites.items():
        for (x, y), count in counts.items():
            for region in names:
                if inside(region, x, y):
                    total[kind] += count
                    break
    return total


# Cells that the packer keeps together (a carry chain, a LUT-RAM with its
# write-port slice, an FF fed from its LUT in the same slice) must share one
# region, or the legaliser never finds a place for the cluster. The carry
# feed-in cells that the packer adds are named $nextpnr_CCU2C_* and carry no
# unit prefix, so a prefix rule alone splits the chain.
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
parent = {name: name for name in cells}


def root(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


for name, cell in cells.items():
    if cell.type not in held[:3]:
        continue
    for port, info in cell.ports:
        if info.net is None or port not in CLUSTER_PORTS:
            continue
        driver = info.net.driver
        if driver.cell is None or driver.cell.name.startswith("$PACKER_"):
            continue
        if driver.port in CLUSTER_PORTS[port] and driver.cell.type in held[:3]:
            parent[root(name)] = root(driver.cell.name)

members = collections.defaultdict(list)
for name in cells:
    members[root(name)].append(name)

# A cluster goes to the unit of most of its named cells
unit = {}
for group, names in members.items():
    votes = collections.Counter()
    for name in names:
        own = unit_of(name)
        if own != "top":
            votes[own] += 1
    chosen = min(votes, key=lambda own: (-votes[own], own)) if votes else "top"
    for name in names:
        unit[name] = chosen

# A cluster without a unit follows its neighbours when they all sit in one
# region. Clocks, resets and other wide nets are not followed.
assigned = {}
for name in cells:
    if cells[name].type in held:
        assigned[name] = region_of(unit[name], variant)
for group, names in members.items():
    if unit[group] != "top" or cells[group].type not in held:
        continue
    around = set()
    for name in names:
        for port, info in cells[name].ports:
            net = info.net
            if net is None or len(net.users) > 16:
                continue
            others = [net.driver.cell]
            for user in net.users:
                others.append(user.cell)
            for other in others:
                if other is not None and other.name in assigned and unit[other.name] != "top":
                    around.add(assigned[other.name])
    if len(around) == 1:
        region = around.pop()
        for name in names:
            assigned[name] = region

# Synthesis merges identical registers of the three path groups (the NCO
# pipelines, the FFT input tag), so a cell named for one group can feed the
# others. In variants that ask for it such cells go to the placer, which can
# put them between the groups instead of at the edge of one.
shared = 0
if VARIANTS[variant].get("free_shared"):
    for group, names in members.items():
        own = re.match(r"g_path\[(\d+)\]", unit[group])
        if not own:
            continue
        reach = set()
        for name in names:
            for port, info in cells[name].ports:
                net = info.net
                if net is None or net.driver.cell is None or net.driver.cell.name != name:
                    continue
                for user in net.users:
                    other = re.match(r"g_path\[(\d+)\]", unit.get(user.cell.name, ""))
                    if other and other.group(1) != own.group(1):
                        reach.add(other.group(1))
        if reach:
            for name in names:
                assigned[name] = None
                shared += 1
    print(f"floorplan: {shared} cells that feed another path group left to the placer")

# The MISO flop and its LUT are bound beside the pad and leave their unit's
# region, because their route to the pad counts against the SPI host's setup.
for name in hold_miso_flop(ctx):
    assigned.pop(name, None)

# hold every cell to its region and count the use per region
use = {region: collections.Counter() for region in regions}
units = {region: set() for region in regions}
for name, region in assigned.items():
    if region is None:
        continue
    ctx.constrainCellToRegion(name, region)
    use[region][cells[name].type] += 1
    units[region].add(unit[name])

# Every set of regions must hold the cells of its members, with a tenth of
# growth, in the bels of its union. Checking every set, not only each region,
# is what makes nested and overlapping regions safe. A LUT-RAM slice takes
# the two LUTs beside it.
print(f"floorplan: variant {variant}")
failures = []
for region, (x0, y0, x1, y1) in regions.items():
    have = capacity([region])
    line = [f"{kind} {use[region][kind]}/{have[kind]}" for kind in held]
    print(f"floorplan: {region} ({x0},{y0})-({x1},{y1}): {', '.join(line)}; units {', '.join(sorted(units[region]))}")
    if sum(use[region].values()) == 0:
        failures.append(f"region {region} got no cells")

names = list(regions)
for mask in range(1, 1 << len(names)):
    chosen = [names[index] for index in range(len(names)) if mask >> index & 1]
    need = collections.Counter()
    for region in chosen:
        need.update(use[region])
    need["TRELLIS_COMB"] += 2 * need["TRELLIS_RAMW"]
    have = capacity(chosen)
    for kind in held:
        grown = -(-need[kind] * GROWTH[0] // GROWTH[1])
        if grown > have[kind]:
            failures.append(f"{' + '.join(chosen)}: {kind} {need[kind]}, {grown} with growth, > {have[kind]}")

free = collections.Counter()
for name, region in assigned.items():
    if region is None:
        free[unit[name]] += 1
print(f"floorplan: left to the placer {sum(free.values())} cells: "
      + ", ".join(f"{own} {count}" for own, count in free.most_common(8)))
if failures:
    raise RuntimeError("floorplan: " + "; ".join(failures))

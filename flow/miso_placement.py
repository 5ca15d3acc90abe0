# Pre-place constraint that holds the spi_miso flop in the slice tile next to its pad
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from regions import CLUSTER_PORTS  # noqa: E402

REGION = "miso"


def pad_of(ctx, port):
    found = []
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_IO":
            continue
        for pin, info in cell.ports:
            if pin == "B" and info.net is not None and info.net.name == port:
                found.append(cell)
    if len(found) != 1:
        raise RuntimeError(f"miso placement: {len(found)} I/O buffers on port {port}, expected 1")
    return found[0]


def net_of(cell, port):
    for pin, info in cell.ports:
        if pin == port:
            return info.net
    return None


# The packer puts a global buffer between the pad and the clock pins, so the
# flop's clock is followed back through any DCCA to the pad that drives it.
def clock_pad(net):
    while net is not None and net.driver.cell is not None and net.driver.cell.type == "DCCA":
        net = net_of(net.driver.cell, "CLKI")
    if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_IO":
        return None
    return net.driver.cell


def cluster_of(ctx, start):
    members = {start}
    pending = [start]
    while pending:
        cell = ctx.cells[pending.pop()]
        for pin, info in cell.ports:
            net = info.net
            if net is None:
                continue
            links = []
            if pin in CLUSTER_PORTS and net.driver.cell is not None \
                    and net.driver.port in CLUSTER_PORTS[pin]:
                links.append(net.driver.cell)
            if net.driver.cell is not None and net.driver.cell.name == cell.name:
                for user in net.users:
                    if user.port in CLUSTER_PORTS and pin in CLUSTER_PORTS[user.port]:
                        links.append(user.cell)
            for other in links:
                if other.name.startswith("$PACKER_") or other.name in members:
                    continue
                members.add(other.name)
                pending.append(other.name)
    return sorted(members)


def hold_miso_flop(ctx, port="spi_miso", clock="spi_sck"):
    # flop that drives the pad
    pad = pad_of(ctx, port)
    data = net_of(pad, "I")
    if data is None or data.driver.cell is None:
        raise RuntimeError(f"miso placement: the data input of {pad.name} is not driven")
    flop = data.driver.cell
    if flop.type != "TRELLIS_FF" or data.driver.port != "Q":
        raise RuntimeError(f"miso placement: {pad.name} is driven by {flop.name}.{data.driver.port} "
                           f"({flop.type}), not by the Q of a TRELLIS_FF")
    source = clock_pad(net_of(flop, "CLK"))
    if source is None or source.name != pad_of(ctx, clock).name:
        raise RuntimeError(f"miso placement: {flop.name} is not clocked from the {clock} pad")
    try:
        edge = "falling" if flop.params["CLKMUX"] == "INV" else "rising"
    except KeyError:
        edge = "rising"

    # pad site from the chip database
    try:
        site = pad.attrs["BEL"]
    except KeyError:
        raise RuntimeError(f"miso placement: {pad.name} has no site, the LPF must locate {port}") from None
    pad_location = None
    tiles = {}
    for bel in ctx.getBels():
        if str(bel) == site:
            pad_location = ctx.getBelLocation(bel)
        elif ctx.getBelType(bel) in ("TRELLIS_FF", "TRELLIS_COMB"):
            location = ctx.getBelLocation(bel)
            key = (location.x, location.y)
            tiles.setdefault(key, {"TRELLIS_FF": 0, "TRELLIS_COMB": 0})
            tiles[key][ctx.getBelType(bel)] += 1
    if pad_location is None:
        raise RuntimeError(f"miso placement: site {site} of {pad.name} not found in the chip database")

    # nearest slice tile
    x, y = min(tiles, key=lambda tile: (abs(tile[0] - pad_location.x) + abs(tile[1] - pad_location.y), tile))

    # The packer keeps the flop with the LUT in front of it, so the whole
    # cluster goes to the tile or the legaliser cannot place it.
    members = cluster_of(ctx, flop.name)
    counts = {"TRELLIS_FF": 0, "TRELLIS_COMB": 0}
    for name in members:
        kind = ctx.cells[name].type
        if kind not in counts:
            raise RuntimeError(f"miso placement: {name} ({kind}) is packed with {flop.name}")
        counts[kind] += 1
    for kind, count in counts.items():
        if count > tiles[(x, y)][kind]:
            raise RuntimeError(f"miso placement: {count} {kind} packed with {flop.name}, "
                               f"tile ({x},{y}) has {tiles[(x, y)][kind]}")

    ctx.createRectangularRegion(REGION, x, y, x, y)
    for name in members:
        ctx.constrainCellToRegion(name, REGION)
    print(f"miso placement: {flop.name} ({edge} edge of {clock}) and {len(members) - 1} packed cells "
          f"held to tile ({x},{y}), pad {port} at {site}")
    return members


if __name__ == "__main__":
    hold_miso_flop(ctx)  # noqa: F821

# Pre-place constraint that holds the spi_miso flop in the slice tile next to its pad
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from nextpnrpy_ecp5 import STRENGTH_USER  # noqa: E402
from regions import CLUSTER_PORTS  # noqa: E402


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
    tiles = set()
    for bel in ctx.getBels():
        if str(bel) == site:
            pad_location = ctx.getBelLocation(bel)
        elif ctx.getBelType(bel) == "TRELLIS_FF":
            location = ctx.getBelLocation(bel)
            tiles.add((location.x, location.y))
    if pad_location is None:
        raise RuntimeError(f"miso placement: site {site} of {pad.name} not found in the chip database")

    # nearest slice tile
    x, y = min(tiles, key=lambda tile: (abs(tile[0] - pad_location.x) + abs(tile[1] - pad_location.y), tile))

    # The packer keeps the flop in one slice with the LUT that feeds its DI,
    # so the LUT goes to the same slice.
    lut = None
    feed = net_of(flop, "DI")
    if feed is not None and feed.driver.cell is not None and feed.driver.port in CLUSTER_PORTS["DI"]:
        lut = feed.driver.cell
        if lut.type != "TRELLIS_COMB" or feed.driver.port != "F":
            raise RuntimeError(f"miso placement: {flop.name} is fed from {lut.name}.{feed.driver.port}, "
                               f"which needs more than one slice")

    # The cells are bound before placement. A region alone is not enough,
    # because the static placer's strict legaliser never rips up a packed
    # LUT and flop pair, so it spins forever once other pairs fill the tile.
    for slice_name in "ABCD":
        targets = [(flop, f"X{x}/Y{y}/SLICE{slice_name}.FF0")]
        if lut is not None:
            targets.append((lut, f"X{x}/Y{y}/SLICE{slice_name}.K0"))
        if not all(ctx.checkBelAvail(bel) for cell, bel in targets):
            continue
        for cell, bel in targets:
            ctx.bindBel(bel, cell, STRENGTH_USER)
        if all(ctx.isBelLocationValid(bel, False) for cell, bel in targets):
            break
        for cell, bel in targets:
            ctx.unbindBel(bel)
    else:
        raise RuntimeError(f"miso placement: no slice of tile ({x},{y}) takes {flop.name}")

    for cell, bel in targets:
        print(f"miso placement: {cell.name} bound to {bel}")
    print(f"miso placement: {flop.name} launches on the {edge} edge of {clock}, pad {port} at {site}")
    return [cell.name for cell, bel in targets]


if __name__ == "__main__":
    hold_miso_flop(ctx)  # noqa: F821

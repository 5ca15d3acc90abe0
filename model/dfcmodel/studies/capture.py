"""Bins of every symbol as they reach the cleanup, so that cleanup methods can be tried offline."""

import collections

import numpy as np

from .. import pipeline
from ..fixed import cleanup, mapper

Symbol = collections.namedtuple("Symbol", "subframe_index symbol allocation real imag entries offset")


def capture(generated, engine=None, subframes=None):
    """Run the pipeline once and keep the input of every cleanup call in the given subframes.

    The loop engine reads the bins ahead of the cleanup, so the captured bins
    do not depend on the cleanup method, and any method can be applied to them.
    """
    kept = []
    wanted = set(subframes) if subframes is not None else None

    def record(tag, allocation, real, imag, entries, offset):
        if wanted is None or tag["subframe_index"] in wanted:
            kept.append(Symbol(tag["subframe_index"], tag["symbol"], allocation, np.array(real), np.array(imag),
                               np.array(entries), offset))
        return real, imag

    result = pipeline.run(generated, loop=engine, cleanup=record)
    valid = {(s.subframe_index, s.symbol) for s in result.symbols if s.kind == "radio" and s.valid}
    return [s for s in kept if (s.subframe_index, s.symbol) in valid], result


def present(symbol):
    return cleanup.clean(None, symbol.allocation, symbol.real, symbol.imag, symbol.entries, symbol.offset)


def grid(symbols, method, subframes, rounding=True):
    """Mapper output (2, subframes, 14, 1200) of the captured symbols, with the given cleanup method.

    method takes a captured symbol and returns cleaned (6, 2, 1200) real and
    imaginary bins, integer or float. With rounding the mapper's RE rounding is
    applied, which makes the present method's grid equal to the pipeline's.
    """
    result = np.zeros((2, subframes, 14, mapper.USED), dtype=complex)
    for symbol in symbols:
        real, imag = method(symbol)
        owner = mapper.owners([t["tracked"] for t in symbol.allocation], [t["first_prb"] for t in symbol.allocation],
                              [t["prb_count"] for t in symbol.allocation])
        real, imag = mapper.select(real, imag, owner)
        if rounding:
            real, imag = mapper.round_re(real), mapper.round_re(imag)
        else:
            real, imag = real / 2, imag / 2
        result[:, symbol.subframe_index, symbol.symbol] = (real + 1j * imag).T
    return result

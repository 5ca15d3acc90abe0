"""python3 -m dfcmodel.unit_vectors UNIT [--extended] ARGUMENTS...

Without --extended the arguments go unchanged to tb/unit/UNIT/make_vectors.py,
which writes the normal-CP vectors it always wrote. With --extended the
package's builder of that unit writes extended-CP vectors in the same
formats, with the arguments that the unit's own generator takes (--out,
--seed, and --case and --unit for the estimator, case and folder for the
link).
"""

import importlib
import sys

from . import UNITS, tb_generator


def main(argv=None):
    argv = list(sys.argv[1:] if argv is None else argv)
    if not argv or argv[0] not in UNITS:
        print(__doc__.strip(), file=sys.stderr)
        print(f"units: {', '.join(UNITS)}", file=sys.stderr)
        return 2
    unit, rest = argv[0], argv[1:]
    if "--extended" in rest:
        rest.remove("--extended")
        builder = importlib.import_module(f"dfcmodel.unit_vectors.{unit}")
        return builder.main(rest) or 0
    module = tb_generator(unit)
    if unit == "link":
        return module.main(rest) or 0
    saved = sys.argv
    sys.argv = [f"tb/unit/{unit}/make_vectors.py"] + rest
    try:
        return module.main() or 0
    finally:
        sys.argv = saved


if __name__ == "__main__":
    sys.exit(main())

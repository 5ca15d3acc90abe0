#!/usr/bin/env python3
"""Parse every reStructuredText document and fail on any warning."""

import glob
import sys

import docutils.core
import docutils.utils


def main():
    paths = sorted(glob.glob("doc/**/*.rst", recursive=True))
    if not paths:
        print("check_docs: no document found")
        return 1
    failed = 0
    for path in paths:
        try:
            docutils.core.publish_doctree(open(path).read(), source_path=path,
                                          settings_overrides={"halt_level": 2, "report_level": 2,
                                                              "file_insertion_enabled": True})
        except docutils.utils.SystemMessage as message:
            print(f"{path}: {message}")
            failed += 1
    print(f"check_docs: {len(paths) - failed} of {len(paths)} documents parse without warnings")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

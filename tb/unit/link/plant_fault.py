#!/usr/bin/env python3
"""Copy the link RTL with one fault from faults.txt planted, and print the case that must catch it."""

import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RTL = os.path.join(HERE, "..", "..", "..", "rtl")
FILES = ("mapper_link.sv", "link_scheduler.sv", "copy_register.sv")


def faults():
    table = {}
    with open(os.path.join(HERE, "faults.txt")) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.replace("\\|", "\0").split("|")]
            if len(fields) != 5:
                raise SystemExit(f"bad fault line: {line.rstrip()}")
            name, file, case, original, planted = (field.replace("\0", "|").replace("\\n", "\n")
                                                   for field in fields)
            table[name] = (file, case, original, planted)
    return table


def main(name, folder):
    file, case, original, planted = faults()[name]
    os.makedirs(folder, exist_ok=True)
    for other in FILES:
        shutil.copy(os.path.join(RTL, other), os.path.join(folder, other))
    path = os.path.join(folder, file)
    with open(path) as handle:
        text = handle.read()
    if text.count(original) != 1:
        raise SystemExit(f"fault {name}: text to replace found {text.count(original)} times in {file}")
    with open(path, "w") as handle:
        handle.write(text.replace(original, planted))
    print(case)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: plant_fault.py NAME FOLDER")
    sys.exit(main(sys.argv[1], sys.argv[2]))

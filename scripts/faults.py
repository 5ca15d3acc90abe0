#!/usr/bin/env python3
"""Planted-fault check: draw faults into the table, or plant each one in a
copy of the tree and require that its check fails.

Rows are only ever added. A row's line is found by its text, so a row whose
line was rewritten must be updated by hand to follow the same fault; until
then the check fails.
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

import yaml
from concurrent.futures import ThreadPoolExecutor

TABLE = "tests/cases/planted_faults.yaml"

# fixed operator list, in draw order
OPERATORS = [
    ("relational_flip", [("<=", "<"), (">=", ">"), ("==", "!="), ("!=", "=="), (" < ", " <= "), (" > ", " >= ")]),
    ("arith_swap", [(" + ", " - "), (" - ", " + ")]),
    ("logic_swap", [("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")]),
    ("invert_drop", [("~", ""), ("!", "")]),
    ("constant_step", None),
    ("lpf_io_type", [("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25")]),
    ("lpf_frequency", None),
]

CONSTANT = re.compile(r"(?<![\w'.])(\d+)(?![\w'.])")
FREQUENCY = re.compile(r"(FREQUENCY\s+(?:PORT|NET)\s+\"?[\w\[\]]+\"?\s+)([\d.]+)")


def code_part(line, path):
    marker = "#" if path.endswith((".lpf", ".ys", ".py")) else "//"
    if path.endswith(".lpf"):
        return line
    index = line.find(marker)
    return line if index < 0 else line[:index]


def condition(body):
    """The condition of an if or a ternary, where <= is a comparison."""
    match = re.search(r"\bif\s*\(", body)
    if match:
        depth, start = 0, match.end() - 1
        for position in range(start, len(body)):
            depth += {"(": 1, ")": -1}.get(body[position], 0)
            if depth == 0:
                return body[start:position + 1]
        return body[start:]
    if "?" in body and "=" in body:
        return body[body.index("=") + 1:body.index("?")]
    return ""


DECLARATION = re.compile(r"^\s*(logic|wire|reg|input|output|inout|parameter|localparam|typedef|module|genvar|integer|int|function|endfunction|import|`)\b")


def candidates(line, path):
    body = code_part(line, path)
    found = []
    if not path.endswith(".lpf") and DECLARATION.match(body):
        return found
    for name, pairs in OPERATORS:
        if name.startswith("lpf_") != path.endswith(".lpf"):
            continue
        if name == "constant_step":
            match = CONSTANT.search(body)
            if match:
                found.append((name, match.group(1), str(int(match.group(1)) + 1)))
        elif name == "lpf_frequency":
            match = FREQUENCY.search(body)
            if match:
                value = float(match.group(2))
                found.append((name, match.group(2), f"{value / 2:g}"))
        else:
            region = condition(body) if name == "relational_flip" else body
            for before, after in pairs:
                if before in region:
                    found.append((name, before, after))
                    break
    return found


def draw(args):
    rows = load()
    rng = random.Random(args.seed)
    next_id = len(rows) + 1
    added = 0
    for spec in args.files:
        path, check = spec.split("=", 1)
        lines = open(path).read().splitlines()
        order = list(range(len(lines)))
        rng.shuffle(order)
        for number in order:
            text = lines[number].strip()
            if not text or any(r["file"] == path and r["line"] == text for r in rows):
                continue
            options = candidates(lines[number], path)
            if not options:
                continue
            operator, before, after = rng.choice(options)
            rows.append({"id": f"F{next_id:02d}", "file": path, "line": text, "operator": operator,
                         "from": before, "to": after, "check": check, "drawn": f"seed {args.seed}"})
            next_id += 1
            added += 1
            break
    new_table = not os.path.exists(TABLE)
    with open(TABLE, "a") as handle:
        if new_table:
            handle.write("# Planted faults, drawn by scripts/faults.py draw. Rows are only ever added.\n")
        yaml.safe_dump(rows[len(rows) - added:], handle, sort_keys=False, width=200)
    print(f"added {added} rows")
    return 0


def load():
    if not os.path.exists(TABLE):
        return []
    return yaml.safe_load(open(TABLE)) or []


def plant(root, row):
    path = os.path.join(root, row["file"])
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines):
        if line.strip() == row["line"]:
            body = code_part(line, row["file"])
            if row["from"] not in body:
                return f"'{row['from']}' not in the line"
            if row["operator"] == "constant_step":
                match = re.search(r"(?<![\w'.])" + re.escape(row["from"]) + r"(?![\w'.])", body)
                if not match:
                    return "constant not in the line"
                lines[index] = line[:match.start()] + row["to"] + line[match.end():]
            else:
                position = body.find(row["from"])
                lines[index] = line[:position] + row["to"] + line[position + len(row["from"]):]
            open(path, "w").write("\n".join(lines))
            return None
    return "line not found"


def check(args):
    rows = load()
    if not rows:
        print("no planted faults in the table")
        return 1
    checks = yaml.safe_load(open("tests/cases/planted_fault_checks.yaml"))
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    def copy_tree(root):
        for name in tracked:
            if not os.path.exists(name):
                continue
            target = os.path.join(root, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(name, target)

    # each check must pass on the unchanged tree, or a fault it "catches"
    # proves nothing
    survivors = 0
    wanted = sorted({row["check"] for row in rows if not args.only or row["id"] in args.only})

    def baseline(name):
        with tempfile.TemporaryDirectory(prefix="baseline-", dir=args.workdir) as root:
            copy_tree(root)
            log = os.path.join(args.workdir, f"baseline-{name}.log")
            with open(log, "w") as handle:
                try:
                    code = subprocess.call(checks[name], shell=True, cwd=root, stdout=handle,
                                           stderr=subprocess.STDOUT, timeout=args.timeout)
                except subprocess.TimeoutExpired:
                    code = "time-out"
        if code != 0:
            print(f"baseline: check '{name}' fails on the unchanged tree ({code}), see {log}", flush=True)
            return 1
        print(f"baseline: check '{name}' passes on the unchanged tree", flush=True)
        return 0

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        survivors = sum(pool.map(baseline, wanted))
    if survivors:
        print("planted faults: the baseline does not pass, so no fault can be judged")
        return 1

    def judge(row):
        if row.get("status") == "equivalent":
            print(f"{row['id']}: listed as equivalent, {row.get('reason', 'no reason given')}", flush=True)
            return 0
        with tempfile.TemporaryDirectory(prefix="fault-", dir=args.workdir) as root:
            copy_tree(root)
            problem = plant(root, row)
            if problem:
                print(f"{row['id']}: cannot plant ({problem}) in {row['file']}: {row['line']}", flush=True)
                return 1
            log = os.path.join(args.workdir, f"{row['id']}.log")
            with open(log, "w") as handle:
                try:
                    code = subprocess.call(checks[row["check"]], shell=True, cwd=root, stdout=handle,
                                           stderr=subprocess.STDOUT, timeout=args.timeout)
                except subprocess.TimeoutExpired:
                    code = None
        if code is None:
            print(f"{row['id']}: check '{row['check']}' timed out, counted as not caught", flush=True)
            return 1
        if code == 0:
            print(f"{row['id']}: NOT CAUGHT by '{row['check']}' ({row['file']}: {row['line']})", flush=True)
            return 1
        print(f"{row['id']}: caught by '{row['check']}' (exit {code})", flush=True)
        return 0

    selected = [row for row in rows if not args.only or row["id"] in args.only]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        survivors = sum(pool.map(judge, selected))
    print(f"planted faults: {survivors} not caught")
    return 1 if survivors else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("files", nargs="+", help="FILE=CHECK, one fault is drawn per file")
    checking = sub.add_parser("check")
    checking.add_argument("--workdir", default="build/faults")
    checking.add_argument("--timeout", type=int, default=1800)
    checking.add_argument("--only", nargs="*")
    checking.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.command == "draw":
        return draw(args)
    os.makedirs(args.workdir, exist_ok=True)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())

"""check_cdc.py on small netlists with a pseudo-dual-port block RAM.

A DP16KD read 36 bits wide writes on its A clock with DIA and DIB and reads
on its B clock, with both DOA and DOB carrying the read word. Its read word
into a register of the read clock is no crossing; into a register of the
write clock it is, and the check must name it.
"""

import json
import subprocess
import sys
from pathlib import Path

import yaml

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/check_cdc.py"

# net bits: 2 write clock, 3 read clock, 10.. data
RULES = {
    "domains": {"local": ["local_clk"], "loop": ["loop_clk"]},
    "crossings": [{"name": "mailbox memory", "kind": "ram", "from": "local", "to": "loop",
                   "source": ["ram*"], "sink": ["ram*"]}],
}


def ram(width_b):
    ports = {"CLKA": "input", "CLKB": "input", "DIA0": "input", "DIB0": "input",
             "DOA0": "output", "DOB0": "output"}
    return {"type": "DP16KD", "port_directions": ports,
            "parameters": {"DATA_WIDTH_A": format(36, "032b"), "DATA_WIDTH_B": format(width_b, "032b")},
            "connections": {"CLKA": [2], "CLKB": [3], "DIA0": [10], "DIB0": [11],
                            "DOA0": [12], "DOB0": [13]}}


def flop(clock, d, q):
    return {"type": "TRELLIS_FF",
            "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [clock], "DI": [d], "Q": [q]}}


def netlist(read_clock):
    cells = {
        "ram": ram(36),
        "write_low": flop(2, 10, 10),
        "write_high": flop(2, 11, 11),
        "read_low": flop(read_clock, 12, 22),
        "read_high": flop(read_clock, 13, 23),
    }
    return {"modules": {"top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": {},
        "cells": cells,
        "netnames": {"local_clk": {"bits": [2]}, "loop_clk": {"bits": [3]}},
    }}}


def run(tmp_path, design):
    (tmp_path / "rules.yaml").write_text(yaml.safe_dump(RULES))
    (tmp_path / "net.json").write_text(json.dumps(design))
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "net.json"),
                           "--rules", str(tmp_path / "rules.yaml")],
                          capture_output=True, text=True)


def test_read_word_on_read_clock_is_no_crossing(tmp_path):
    design = netlist(read_clock=3)
    result = run(tmp_path, design)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "mailbox memory" in result.stdout and "UNLISTED" not in result.stdout


def test_read_word_into_write_clock_fails(tmp_path):
    design = netlist(read_clock=2)
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "UNLISTED loop -> local: ram -> read_low.DI" in result.stdout
    assert "UNLISTED loop -> local: ram -> read_high.DI" in result.stdout

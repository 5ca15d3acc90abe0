"""check_copies.py on small netlists with the copies kept and merged."""

import json
import subprocess
import sys
from pathlib import Path

import yaml

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/check_copies.py"

RULES = {"copies": [
    {"instance": "left_reset", "width": 1, "units": ["u_left."], "group": "reset"},
    {"instance": "right_reset", "width": 1, "units": ["u_right."], "group": "reset"},
]}


def flop(d, q, lsr="0"):
    return {"type": "TRELLIS_FF",
            "port_directions": {"CLK": "input", "LSR": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [2], "LSR": [lsr], "DI": [d], "Q": [q]}}


def lut(a, z):
    return {"type": "LUT4",
            "port_directions": {"A": "input", "Z": "output"},
            "connections": {"A": [a], "Z": [z]}}


def netlist(cells):
    return {"modules": {"dfc_top": {"cells": cells, "netnames": {}}}}


def kept():
    # net 3 is local_rst, 4 and 5 the two copies
    return {
        "left_reset.g_bit[0].flop": flop(3, 4),
        "right_reset.g_bit[0].flop": flop(3, 5),
        "u_left.state_TRELLIS_FF_Q": flop(10, 11, lsr=4),
        "u_right.select_LUT4_Z": lut(5, 12),
        "u_right.count_TRELLIS_FF_Q": flop(12, 13),
    }


def run(tmp_path, cells):
    (tmp_path / "net.json").write_text(json.dumps(netlist(cells)))
    (tmp_path / "copies.yaml").write_text(yaml.safe_dump(RULES))
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "net.json"),
                           "--rules", str(tmp_path / "copies.yaml")],
                          capture_output=True, text=True)


def test_kept_copies_pass(tmp_path):
    result = run(tmp_path, kept())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 listed, 0 failures" in result.stdout


def test_merged_copies_fail(tmp_path):
    # What opt_merge leaves: one flop, named after the survivor, drives both units.
    cells = kept()
    del cells["right_reset.g_bit[0].flop"]
    cells["u_right.select_LUT4_Z"] = lut(4, 12)
    result = run(tmp_path, cells)
    assert result.returncode == 1
    assert "right_reset: no flip-flop" in result.stdout
    assert "reaches u_right.count_TRELLIS_FF_Q, outside ['u_left.']" in result.stdout


def test_copy_as_plain_logic_fails(tmp_path):
    cells = kept()
    cells["left_reset.g_bit[0].flop"] = lut(3, 4)
    result = run(tmp_path, cells)
    assert result.returncode == 1
    assert "type LUT4, not TRELLIS_FF" in result.stdout


def test_unused_copy_fails(tmp_path):
    cells = kept()
    del cells["u_left.state_TRELLIS_FF_Q"]
    result = run(tmp_path, cells)
    assert result.returncode == 1
    assert "left_reset.g_bit[0].flop: drives no clocked cell" in result.stdout


def test_copies_of_different_sources_fail(tmp_path):
    cells = kept()
    cells["right_reset.g_bit[0].flop"] = flop(6, 5)
    result = run(tmp_path, cells)
    assert result.returncode == 1
    assert "group reset: copies differ" in result.stdout


def test_missing_module_fails(tmp_path):
    (tmp_path / "net.json").write_text(json.dumps({"modules": {}}))
    (tmp_path / "copies.yaml").write_text(yaml.safe_dump(RULES))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "net.json"),
                             "--rules", str(tmp_path / "copies.yaml")], capture_output=True, text=True)
    assert result.returncode != 0

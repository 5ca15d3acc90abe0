"""The per-unit growth check on small made-up tables, good and bad."""

import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "check_growth.py")


def table(path, rows):
    with open(path, "w") as out:
        for unit, (lut4, flip_flops, dp16kd, mult) in rows.items():
            out.write(f"{unit}:\n  lut4: {lut4}\n  flip_flops: {flip_flops}\n"
                      f"  dp16kd: {dp16kd}\n  mult18x18d: {mult}\n")
    return str(path)


def run(current, reference):
    return subprocess.run([sys.executable, SCRIPT, current, "--reference", reference],
                          capture_output=True, text=True)


REFERENCE = {"NCO 0": (1000, 1500, 2, 5), "receiver": (350, 380, 3, 0)}


def test_within_limit(tmp_path):
    reference = table(tmp_path / "reference.yaml", REFERENCE)
    current = table(tmp_path / "current.yaml", {"NCO 0": (1100, 1650, 2, 5), "receiver": (300, 380, 3, 0)})
    result = run(current, reference)
    assert result.returncode == 0, result.stdout
    assert "0 units or resources over 10 %" in result.stdout


def test_lut4_over(tmp_path):
    reference = table(tmp_path / "reference.yaml", REFERENCE)
    current = table(tmp_path / "current.yaml", {"NCO 0": (1101, 1500, 2, 5), "receiver": (350, 380, 3, 0)})
    result = run(current, reference)
    assert result.returncode == 1
    assert "NCO 0 lut4: 1000 -> 1101" in result.stdout


def test_growth_from_zero(tmp_path):
    reference = table(tmp_path / "reference.yaml", REFERENCE)
    current = table(tmp_path / "current.yaml", {"NCO 0": (1000, 1500, 2, 5), "receiver": (350, 380, 3, 1)})
    result = run(current, reference)
    assert result.returncode == 1
    assert "receiver mult18x18d: 0 -> 1" in result.stdout


def test_unit_missing(tmp_path):
    reference = table(tmp_path / "reference.yaml", REFERENCE)
    current = table(tmp_path / "current.yaml", {"NCO 0": (1000, 1500, 2, 5)})
    result = run(current, reference)
    assert result.returncode == 1
    assert "receiver: in the reference, not in the netlist" in result.stdout


def test_resource_missing(tmp_path):
    reference = table(tmp_path / "reference.yaml", REFERENCE)
    current = tmp_path / "current.yaml"
    current.write_text("NCO 0:\n  lut4: 1000\n")
    result = run(str(current), reference)
    assert result.returncode != 0
    assert "does not list" in result.stdout + result.stderr

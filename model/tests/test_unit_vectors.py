"""The unit testbenches' vectors: unchanged without --extended, in extended CP with it."""

import json
import os
import subprocess
import sys

import pytest

from dfcmodel import unit_vectors
from dfcmodel.unit_vectors import __main__ as cli

ROOT = unit_vectors.ROOT


def tb_run(unit, args, tmp):
    env = dict(os.environ, PYTHONPATH=f"{ROOT / 'model'}{os.pathsep}{ROOT / 'tb' / 'unit' / unit}")
    subprocess.run([sys.executable, "make_vectors.py"] + args, cwd=ROOT / "tb" / "unit" / unit, env=env, check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)


def same_folders(first, second):
    names = sorted(os.listdir(first))
    assert names == sorted(os.listdir(second))
    for name in names:
        assert open(os.path.join(first, name), "rb").read() == open(os.path.join(second, name), "rb").read(), name


@pytest.mark.parametrize("unit, args", [("fft", ["--case", "short", "--seed", "1"]), ("loop", ["--seed", "1"]),
                                        ("link", ["return_at"])])
def test_without_the_option_the_testbench_generator_runs_unchanged(unit, args, tmp_path):
    ours, theirs = tmp_path / "ours", tmp_path / "theirs"
    folder = ["--out", str(ours)] if unit != "link" else [str(ours)]
    cli.main([unit] + args + folder)
    tb_run(unit, args + (["--out", str(theirs)] if unit != "link" else [str(theirs)]), tmp_path)
    same_folders(ours, theirs)


def mode(folder):
    return open(os.path.join(folder, "prefix_mode.txt")).read().split("\n")[1]


def test_extended_fft_vectors(tmp_path):
    cli.main(["fft", "--extended", "--case", "short", "--out", str(tmp_path)])
    lines = open(tmp_path / "expect.txt").read().split("\n")
    assert lines[0] == "DEADLINE 10369" and mode(tmp_path) == "extended 1"
    tags = [int(line.split()[1]) for line in lines if line.startswith("S ")]
    assert tags == [2048, 2049, 2050]
    gaps = [int(line.split()[-1]) for line in open(tmp_path / "stimulus.txt") if line.startswith("D 2047 ")]
    assert gaps == [2048] * 3


def test_extended_loop_vectors(tmp_path):
    cli.main(["loop", "--extended", "--out", str(tmp_path)])
    expected = json.load(open(tmp_path / "expected.json"))
    rounds = [r for r in expected["rounds"] if r["writes"]]
    assert {r["symbol"] for r in expected["rounds"]} == {2, 8}
    assert all(len(r["writes"]) == 30 for r in rounds)
    assert {w[1] for r in rounds if r["symbol"] == 2 for w in r["writes"]} == set(range(5, 11))
    assert {w[1] for r in rounds if r["symbol"] == 8 for w in r["writes"]} == {11, 0, 1, 2, 3, 4}
    assert max(s["symbol"] for s in expected["symbols"]) == 11
    tags = [int(line.split()[3], 16) for line in open(tmp_path / "stimulus.txt") if line.startswith("mailbox")]
    assert all(tag >> 11 == 1 for tag in tags)
    assert any(s["late"] for s in expected["symbols"])


def test_extended_link_vectors_agree_with_the_model(tmp_path):
    assert cli.main(["link", "--extended", "relock", str(tmp_path)]) == 0
    summary = open(tmp_path / "summary.txt").read()
    assert "dfcmodel link scheduler: same slots" in summary
    headers = [line.split() for line in open(tmp_path / "slots.txt") if line.startswith("SLOT") and line.split()[1] != "-1"]
    assert headers and all(int(fields[2], 16) >> 7 & 1 for fields in headers)
    cleanups = [line.split() for line in open(tmp_path / "cleanups.txt") if not line.startswith("CLN -1")]
    assert all(int(fields[2]) >> 11 == 1 for fields in cleanups)


def test_extended_estimator_and_nco_vectors(tmp_path):
    cli.main(["estimator", "--extended", "--unit", "2", "--out", str(tmp_path / "estimator")])
    lines = open(tmp_path / "estimator" / "expect.txt").read().split("\n")
    tags = [int(line.split()[1]) for line in lines if line.startswith("M ")]
    assert tags and all(tag >> 11 == 1 and (tag & 15) in (2, 8) for tag in tags)
    frames = [line.split() for line in open(tmp_path / "estimator" / "frames.txt") if line.startswith("FRAME")]
    assert {int(f[4]) for f in frames} == {2048} and max(int(f[1]) & 15 for f in frames) == 11
    cli.main(["nco", "--extended", "--out", str(tmp_path / "nco")])
    assert mode(tmp_path / "nco") == "extended 1"
    symbols = {int(line.split()[4], 16) for line in open(tmp_path / "nco" / "stimulus.txt")
               if line.split()[1] == "1" and line.split()[2] == "0" and line.split()[3] == "0"}
    assert symbols == set(range(12))

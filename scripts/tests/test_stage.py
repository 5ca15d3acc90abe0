"""The stage runner's digest check on stale, failed and current outputs."""

import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "stage.py")


def stage(folder, *extra, command="cp netlist.json report.json"):
    return subprocess.run(
        [sys.executable, SCRIPT, "--stamp", "stamp", "--inputs", "netlist.json",
         "--outputs", "report.json", "--clear", "report.json", "--run", command, *extra],
        cwd=folder, capture_output=True, text=True)


def test_current_report_passes(tmp_path):
    (tmp_path / "netlist.json").write_text("one")
    assert stage(tmp_path).returncode == 0
    assert stage(tmp_path, "--check").returncode == 0


def test_report_of_other_netlist_is_stale(tmp_path):
    (tmp_path / "netlist.json").write_text("one")
    assert stage(tmp_path).returncode == 0
    (tmp_path / "netlist.json").write_text("two")
    result = stage(tmp_path, "--check")
    assert result.returncode == 1
    assert "stale" in result.stdout


def test_newer_date_does_not_make_a_report_current(tmp_path):
    (tmp_path / "netlist.json").write_text("one")
    assert stage(tmp_path).returncode == 0
    (tmp_path / "netlist.json").write_text("two")
    os.utime(tmp_path / "report.json", (2**31, 2**31))
    assert stage(tmp_path, "--check").returncode == 1


def test_failed_run_leaves_no_report(tmp_path):
    (tmp_path / "netlist.json").write_text("one")
    assert stage(tmp_path).returncode == 0
    (tmp_path / "netlist.json").write_text("two")
    assert stage(tmp_path, command="false").returncode != 0
    assert not (tmp_path / "report.json").exists()
    assert stage(tmp_path, "--check").returncode == 1


def test_report_without_stamp_is_not_current(tmp_path):
    (tmp_path / "netlist.json").write_text("one")
    (tmp_path / "report.json").write_text("one")
    result = stage(tmp_path, "--check")
    assert result.returncode == 1
    assert "no stamp" in result.stdout

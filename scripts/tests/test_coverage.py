"""coverage.py's reason for a file with no line points."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import coverage  # noqa: E402


def kind(tmp_path, text, user_text=None):
    path = tmp_path / "wires.sv"
    path.write_text(text)
    sources, counts = [str(path)], {}
    if user_text is not None:
        user = tmp_path / "user.sv"
        user.write_text(user_text)
        sources.append(str(user))
        counts[str(user)] = {1: 3}
    return coverage.pointless_kind(str(path), text.splitlines(), sources, counts)


def test_package_has_nothing_to_cover(tmp_path):
    assert kind(tmp_path, "package things;\nendpackage\n") == "package"


def test_instantiated_wiring_passes(tmp_path):
    wires = "module wires (input a, output b);\n    assign b = a;\nendmodule\n"
    user = "module user;\n    wires one (.a(1'b0), .b());\nendmodule\n"
    assert kind(tmp_path, wires, user) == "wiring"


def test_wiring_that_no_covered_file_instantiates_fails(tmp_path):
    wires = "module wires (input a, output b);\n    assign b = a;\nendmodule\n"
    assert kind(tmp_path, wires, "module user;\nendmodule\n") == "missing"


def test_module_with_a_process_and_no_points_fails(tmp_path):
    wires = "module wires (input clk, input a, output logic b);\n    always_ff @(posedge clk) b <= a;\nendmodule\n"
    user = "module user;\n    wires one (.clk(), .a(1'b0), .b());\nendmodule\n"
    assert kind(tmp_path, wires, user) == "missing"

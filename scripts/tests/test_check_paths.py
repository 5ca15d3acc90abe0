"""check_paths.py on the SPI block with a small local side, placed and routed
on the LFE5U-85F-8, and on SDF files edited to break it."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest
import yaml

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/check_paths.py"
CASE = ROOT / "tests/cases/paths"
RTL = [ROOT / "rtl" / name for name in ("spi_slave.sv", "toggle_sync.sv", "sync_level.sv")]

RULES = {
    "clocks": {
        "local": {"sources": ["port clock"]},
        "spi": {"sources": ["port spi_sck"]},
    },
    "crossing_paths": [
        {"name": "toggles", "kind": "synchronizer", "sink": ["*.cdc_chain*"], "max_ns": 8.13},
        {"name": "SPI words", "kind": "held", "from": "spi", "to": "local",
         "sink": ["write_data_q*", "read_named*"], "max_ns": 15.97},
        {"name": "read word", "kind": "held", "from": "local", "to": "spi",
         "source": ["read_hold*"], "max_ns": 272.0},
    ],
    "io_paths": [
        {"name": "MISO", "clock_port": "spi_sck", "output_port": "spi_miso", "edge": "negedge",
         "allotment_ns": {"clock": 3.5, "clock_to_out": 0.5, "output": 3.0}},
    ],
}


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    folder = tmp_path_factory.mktemp("routed")
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not installed, so the routed case cannot run"
    sources = " ".join(str(path) for path in RTL + [CASE / "paths_top.sv"])
    subprocess.run(["yosys", "-q", "-p", f"read_slang -D SYNTHESIS --top paths_top {sources}; "
                    f"synth_ecp5 -top paths_top -json {folder}/paths_top.json"], check=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--seed", "1",
                    "--json", f"{folder}/paths_top.json", "--lpf", str(CASE / "paths_top.lpf"),
                    "--sdf", f"{folder}/routed.sdf", "--log", f"{folder}/nextpnr.log", "-q"], check=True)
    return (folder / "routed.sdf").read_text()


def run(tmp_path, sdf, rules=None):
    (tmp_path / "rules.yaml").write_text(yaml.safe_dump(rules or RULES))
    (tmp_path / "routed.sdf").write_text(sdf)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "routed.sdf"),
                           "--rules", str(tmp_path / "rules.yaml")],
                          capture_output=True, text=True, timeout=60)


def rule_row(output, name):
    for line in output.splitlines():
        if line.startswith(name + " "):
            return line.split()
    raise AssertionError(f"no row for {name} in\n{output}")


def edited(rules, **changes):
    copy = yaml.safe_load(yaml.safe_dump(rules))
    for name, fields in changes.items():
        for rule in copy["crossing_paths"] + copy["io_paths"]:
            if rule["name"] == name.replace("_", " "):
                rule.update(fields)
    return copy


def test_routed_design_passes(tmp_path, routed):
    result = run(tmp_path, routed)
    assert result.returncode == 0, result.stdout + result.stderr
    assert int(rule_row(result.stdout, "toggles")[3]) == 2
    assert int(rule_row(result.stdout, "SPI words")[4]) >= 36
    assert int(rule_row(result.stdout, "read word")[4]) == 32
    assert "clock pad to flop" in result.stdout and "flop to pad" in result.stdout


def test_bound_below_the_path_fails(tmp_path, routed):
    result = run(tmp_path, routed, edited(RULES, SPI_words={"max_ns": 0.5}))
    assert result.returncode == 1
    assert re.search(r"FAIL rule 'SPI words': [0-9.]+ ns > 0.500 ns", result.stdout)


def test_lengthened_interconnect_fails(tmp_path, routed):
    line = re.search(r"\(INTERCONNECT (spi\.write_data_TRELLIS_FF_Q_7/Q) (write_data_q\S+) .*\)", routed)
    assert line, "no write word connection in the routed case"
    longer = routed.replace(line.group(0), f"(INTERCONNECT {line.group(1)} {line.group(2)} "
                                          "(15000:16000:17000) (15000:16000:17000))")
    result = run(tmp_path, longer)
    assert result.returncode == 1
    assert f"-> {line.group(2)}" in result.stdout
    assert re.search(r"FAIL rule 'SPI words': 17\.[0-9]+ ns > 15.970 ns", result.stdout)


def test_unlisted_crossing_fails(tmp_path, routed):
    rules = yaml.safe_load(yaml.safe_dump(RULES))
    rules["crossing_paths"] = [rule for rule in rules["crossing_paths"] if rule["name"] != "read word"]
    result = run(tmp_path, routed, rules)
    assert result.returncode == 1
    assert "FAIL unlisted crossing local -> spi: read_hold_TRELLIS_FF_Q" in result.stdout


def test_rule_without_a_path_fails(tmp_path, routed):
    rules = yaml.safe_load(yaml.safe_dump(RULES))
    rules["crossing_paths"].insert(0, {"name": "renamed register", "kind": "held", "from": "spi",
                                       "to": "local", "sink": ["read_address_q*"], "max_ns": 15.97})
    result = run(tmp_path, routed, rules)
    assert result.returncode == 1
    assert "FAIL rule 'renamed register' matches no path" in result.stdout


def test_logic_in_front_of_a_synchronizer_fails(tmp_path, routed):
    result = run(tmp_path, routed, edited(RULES, SPI_words={"kind": "synchronizer"}))
    assert result.returncode == 1
    assert "but the rule allows a single net only" in result.stdout


def test_unparsed_line_fails(tmp_path, routed):
    broken = routed.replace("(IOPATH CLK Q", "(COND CLK (IOPATH CLK Q", 1)
    result = run(tmp_path, broken)
    assert result.returncode == 1
    assert "unparsed line: (COND CLK (IOPATH CLK Q" in result.stdout


def test_truncated_sdf_fails(tmp_path, routed):
    result = run(tmp_path, routed[:len(routed) // 2].rsplit("\n", 1)[0] + "\n")
    assert result.returncode == 1
    assert "file ends inside an open section" in result.stdout


def test_missing_sdf_fails(tmp_path):
    (tmp_path / "rules.yaml").write_text(yaml.safe_dump(RULES))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.sdf"),
                             "--rules", str(tmp_path / "rules.yaml")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "No such file" in result.stdout


def test_unknown_cell_type_fails(tmp_path, routed):
    result = run(tmp_path, routed.replace('(CELLTYPE "TRELLIS_COMB")', '(CELLTYPE "TRELLIS_MYSTERY")', 1))
    assert result.returncode == 1
    assert "FAIL unknown cell type TRELLIS_MYSTERY" in result.stdout


def test_combinational_loop_fails(tmp_path, routed):
    # Feed the output of the LUT behind the read select back into its own input.
    match = re.search(r"\(INTERCONNECT (\S+)/F (read_named_TRELLIS_FF_Q)/DI ", routed)
    assert match, "no LUT in front of a read select"
    lut = re.escape(match.group(1))
    feed = re.search(rf"\(INTERCONNECT (\S+) ({lut})/([A-D]) (\([^)]*\) \([^)]*\))\)", routed)
    assert feed, "the LUT has no input"
    looped = routed.replace(feed.group(0), f"(INTERCONNECT {match.group(1)}/F {match.group(1)}/{feed.group(3)} "
                                           f"{feed.group(4)})")
    result = run(tmp_path, looped)
    assert result.returncode == 1
    assert "FAIL combinational loop through" in result.stdout


def test_unnamed_clock_source_fails(tmp_path, routed):
    rules = yaml.safe_load(yaml.safe_dump(RULES))
    rules["clocks"]["local"]["sources"] = ["port ref_clk"]
    result = run(tmp_path, routed, rules)
    assert result.returncode == 1
    assert "comes from port clock, which no clock source names" in result.stdout


def test_miso_over_its_allotment_fails(tmp_path, routed):
    rules = edited(RULES, MISO={"allotment_ns": {"clock": 3.5, "clock_to_out": 0.5, "output": 0.1}})
    result = run(tmp_path, routed, rules)
    assert result.returncode == 1
    assert re.search(r"FAIL MISO: flop to pad \(0 logic arcs\) [0-9.]+ ns > 0.100 ns", result.stdout)


def test_miso_from_a_local_flop_fails(tmp_path, routed):
    line = re.search(r"\(INTERCONNECT \S+/Q spi_miso\\\$tr_io/I .*\)", routed)
    assert line, "no flop drives the MISO pad"
    moved = routed.replace(line.group(0), line.group(0).replace(line.group(0).split()[1],
                                                                "read_hold_TRELLIS_FF_Q_3/Q"))
    result = run(tmp_path, moved)
    assert result.returncode == 1
    assert "FAIL MISO: spi_miso is driven from read_hold_TRELLIS_FF_Q_3 (TRELLIS_FF, clock local)" in result.stdout


def test_port_into_reset_pins(tmp_path, routed):
    rules = yaml.safe_load(yaml.safe_dump(RULES))
    rules["crossing_paths"].append({"name": "frame reset", "kind": "reset", "source": ["port spi_cs_n", "port reset_n"],
                                    "pins": ["LSR"], "driver": ["spi.frame_reset*"], "max_ns": 20.0})
    result = run(tmp_path, routed, rules)
    assert int(rule_row(result.stdout, "frame reset")[4]) > 0, result.stdout
    assert "FAIL unlisted crossing pad -> spi: port reset_n" in result.stdout

    rules["crossing_paths"][-1]["driver"] = ["spi.frame_reset*", "spi.external_reset*", "reset_n*"]
    result = run(tmp_path, routed, rules)
    assert result.returncode == 0, result.stdout

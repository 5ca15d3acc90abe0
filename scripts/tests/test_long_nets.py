"""The long-net map on small made-up reports, good and bad."""

import json
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "long_nets.py")
LOCAL = "posedge $glbnet$local_clk"


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *map(str, arguments)], capture_output=True, text=True)


def endpoint(cell, delay, port="D", event=LOCAL):
    return {"cell": cell, "delay": [delay / 2, delay], "event": event, "port": port}


def step(kind, delay, source, sink, net=None):
    entry = {"type": kind, "delay": delay, "from": {"cell": source, "loc": [1, 1], "port": "Q"},
             "to": {"cell": sink, "loc": [90, 60], "port": "D"}}
    if net:
        entry["net"] = net
    return entry


def report():
    return {
        "fmax": {"$glbnet$local_clk": {"achieved": 100.0, "constraint": 122.94}},
        "detailed_net_timings": [
            {"net": "local_rst", "driver": "g_path[0].u_cleanup.edges.rst_TRELLIS_FF_Q", "port": "Q",
             "event": LOCAL, "endpoints": [
                 endpoint("g_path[1].u_estimator.start_LUT4_C", 6.2),
                 endpoint("g_path[2].u_fft.index_TRELLIS_FF_Q", 5.1, "LSR"),
                 endpoint("g_path[0].u_nco.phase_TRELLIS_FF_Q", 1.0, "LSR")]},
            {"net": "u_regs.word[3]", "driver": "u_regs.word_TRELLIS_FF_Q_3", "port": "Q", "event": LOCAL,
             "endpoints": [endpoint("u_regs.alloc.load_LUT4_Z", 2.5)]},
            {"net": "u_loop.state[0]", "driver": "u_loop.state_TRELLIS_FF_Q", "port": "Q",
             "event": "posedge $glbnet$loop_clk",
             "endpoints": [endpoint("u_loop.next_LUT4_Z", 7.0, event="posedge $glbnet$loop_clk")]},
            {"net": "link_stage_index[1]", "driver": "link_stage_index_TRELLIS_FF_Q_1", "port": "Q",
             "event": LOCAL, "endpoints": [endpoint("g_path[0].u_nco.zero_LUT4_Z", 3.0)]},
        ],
        "critical_paths": [{
            "from": LOCAL, "to": LOCAL,
            "path": [step("clk-to-q", 0.4, "a", "a"),
                     step("routing", 6.2, "g_path[0].u_cleanup.edges.rst_TRELLIS_FF_Q",
                          "g_path[1].u_estimator.start_LUT4_C", "local_rst"),
                     step("logic", 0.5, "g_path[1].u_estimator.start_LUT4_C", "g_path[1].u_estimator.start_LUT4_C"),
                     step("routing", 1.9, "g_path[1].u_estimator.start_LUT4_C",
                          "g_path[1].u_estimator.go_TRELLIS_FF_Q", "g_path[1].u_estimator.start")],
        }],
    }


def test_small_report_is_mapped(tmp_path):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report()))
    result = run(path)
    assert result.returncode == 0, result.stderr
    assert "4 local_clk connections arriving after 2.0 ns, 1 failing paths (2 routing hops)" in result.stdout
    assert "| `local_rst` | 2 | 6.20 | top -> g_path[1].u_estimator, top -> g_path[2].u_fft |" in result.stdout
    assert "| u_link -> g_path[0].u_nco | 1 | 3.00 | 1 |" in result.stdout
    assert "u_loop" not in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "none.json")
    assert result.returncode == 1
    assert "no such file" in result.stderr


def test_report_without_net_timings_fails(tmp_path):
    bad = report()
    del bad["detailed_net_timings"]
    path = tmp_path / "report.json"
    path.write_text(json.dumps(bad))
    result = run(path)
    assert result.returncode == 1
    assert "no detailed_net_timings section" in result.stderr


def test_unparsed_entry_fails(tmp_path):
    bad = report()
    del bad["detailed_net_timings"][1]["endpoints"][0]["delay"]
    path = tmp_path / "report.json"
    path.write_text(json.dumps(bad))
    result = run(path)
    assert result.returncode == 1
    assert "detailed_net_timings entry 1 not parsed" in result.stderr


def test_unparsed_path_fails(tmp_path):
    bad = report()
    del bad["critical_paths"][0]["path"][1]["net"]
    path = tmp_path / "report.json"
    path.write_text(json.dumps(bad))
    result = run(path)
    assert result.returncode == 1
    assert "critical_paths entry 0 not parsed" in result.stderr


def test_one_bad_report_among_good_fails(tmp_path):
    good = tmp_path / "good.json"
    good.write_text(json.dumps(report()))
    bad = tmp_path / "bad.json"
    bad.write_text("{")
    result = run(good, bad)
    assert result.returncode == 1
    assert "not JSON" in result.stderr

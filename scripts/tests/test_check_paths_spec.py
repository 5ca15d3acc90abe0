"""check_paths.py against its description in Pins, banks and clocks, on a small routed SPI block."""

import fnmatch
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest
import yaml

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/check_paths.py"
DESIGN = ROOT / "tests/cases/paths_spec/spec_top.sv"
PORTS = ("ref_clk", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "irq_n")
VARIANTS = {
    "clean": {},
    "sync_logic": {"SYNC_LOGIC": 1},
    "miso_rising": {"MISO_RISING": 1},
    "miso_local": {"MISO_LOCAL": 1},
    "reset_chain": {"RESET_CHAIN": 1},
}
MISO_FLOP = "u_regs.spi.miso_q_TRELLIS_FF_Q"


# build

def build(folder, parameters, pins):
    folder.mkdir()
    (folder / "spec.lpf").write_text(pins)
    overrides = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    subprocess.run(["yosys", "-q", "-p", f"read_slang --top spec_top {overrides} {DESIGN}; "
                    f"synth_ecp5 -top spec_top; write_json {folder}/net.json"],
                   check=True, capture_output=True, text=True, timeout=120)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--seed", "1",
               "--json", str(folder / "net.json"), "--lpf", str(folder / "spec.lpf"),
               "--sdf", str(folder / "routed.sdf"), "-q", "--log", str(folder / "nextpnr.log")]
    # The project's pre-place script binds the MISO flop beside its pad and
    # refuses a flop on another clock, so that variant is placed freely.
    if not parameters.get("MISO_LOCAL"):
        command += ["--pre-place", "flow/miso_placement.py"]
    subprocess.run(command, check=True, capture_output=True, text=True, timeout=120, cwd=ROOT)
    return (folder / "routed.sdf").read_text()


@pytest.fixture(scope="session")
def routed(tmp_path_factory):
    base = tmp_path_factory.mktemp("paths_spec")
    pins = [line for line in (ROOT / "constraints/dfc_top.lpf").read_text().splitlines()
            if any(f'"{port}"' in line for port in PORTS)]
    assert len(pins) == 14, pins
    with ThreadPoolExecutor(3) as pool:
        jobs = {variant: pool.submit(build, base / variant, parameters, "\n".join(pins) + "\n")
                for variant, parameters in VARIANTS.items()}
        return {variant: job.result() for variant, job in jobs.items()}


# SDF reading of our own

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()])+")


def tree(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    assert len(stack) == 1
    return stack[0][0]


def name(token):
    return re.sub(r"\\(.)", r"\1", token)


def pin(token):
    cell, _, port = name(token).rpartition("/")
    return cell, port


def worst(*triples):
    return max(float(value) for triple in triples for value in triple[0].split(":")) / 1000.0


class Timing:
    def __init__(self, text):
        self.types, self.arcs, self.setup, self.edge = {}, {}, {}, {}
        self.wires = {}
        self.drivers = {}
        for cell in tree(text)[1:]:
            if not isinstance(cell, list) or cell[0] != "CELL":
                continue
            fields = {entry[0]: entry[1:] for entry in cell[1:]}
            instance = name(fields["INSTANCE"][0]) if fields["INSTANCE"] else ""
            self.types[instance] = fields["CELLTYPE"][0].strip('"')
            for group in fields.get("DELAY", []):
                for entry in group[1:]:
                    if entry[0] == "IOPATH":
                        self.arcs.setdefault((instance, entry[1]), []).append((entry[2], worst(*entry[3:])))
                    elif entry[0] == "INTERCONNECT":
                        source, sink = pin(entry[1]), pin(entry[2])
                        self.wires.setdefault(source, []).append((sink, worst(*entry[3:])))
                        self.drivers[sink] = (source, worst(*entry[3:]))
            for entry in fields.get("TIMINGCHECK", []):
                if entry[0] == "SETUPHOLD":
                    data = entry[1][-1] if isinstance(entry[1], list) else entry[1]
                    self.setup[(instance, data)] = max(self.setup.get((instance, data), 0.0), worst(entry[3]))
                    self.edge[instance] = entry[2][0]

    def clock_port(self, cell):
        source, _ = self.drivers[(cell, "CLK")]
        while self.types.get(source[0]) == "DCCA":
            source, _ = self.drivers[(source[0], "CLKI")]
        return source[0].replace("$tr_io", "")

    def flops(self):
        return [cell for cell, kind in self.types.items() if kind == "TRELLIS_FF"]

    def crossings(self, domains):
        """Longest path per start flop and clocked pin of another domain, with its arc count."""
        found = {}
        for start in self.flops():
            launch = domains[self.clock_port(start)]
            clock_to_out = self.arcs[(start, "CLK")][0][1]
            pending = [((start, "Q"), clock_to_out, 0)]
            while pending:
                node, delay, logic = pending.pop()
                for (cell, port), wire in self.wires.get(node, []):
                    arrival = delay + wire
                    if self.types[cell] == "TRELLIS_FF":
                        capture = domains.get(self.clock_port(cell))
                        if (cell, port) in self.setup and capture != launch:
                            total = arrival + self.setup[(cell, port)]
                            key = (start, cell, port)
                            if key not in found or total > found[key][0]:
                                driver = self.drivers[(cell, port)][0][0]
                                found[key] = (total, logic, launch, capture, driver)
                    elif self.types[cell] == "TRELLIS_COMB":
                        for output, arc in self.arcs.get((cell, port), []):
                            pending.append(((cell, output), arrival + arc, logic + 1))
        return found


def match(rule, path):
    (start, sink, port), (_, _, launch, capture, driver) = path
    if rule.get("from", launch) != launch or rule.get("to", capture) != capture:
        return False
    if "source" in rule and not any(fnmatch.fnmatchcase(start, p) for p in rule["source"]):
        return False
    if "sink" in rule and not any(fnmatch.fnmatchcase(sink, p) for p in rule["sink"]):
        return False
    if "driver" in rule and not any(fnmatch.fnmatchcase(driver, p) for p in rule["driver"]):
        return False
    return "pins" not in rule or port in rule["pins"]


def expected(text, rules):
    """Paths, worst delay and worst arc count per rule, each path taken by the first rule that matches."""
    domains = {clock["sources"][0].replace("port ", ""): domain for domain, clock in rules["clocks"].items()}
    rows = {rule["name"]: [0, 0.0, 0] for rule in rules["crossing_paths"]}
    orphans = []
    for key, value in Timing(text).crossings(domains).items():
        for rule in rules["crossing_paths"]:
            if match(rule, (key, value)):
                row = rows[rule["name"]]
                row[0] += 1
                row[1] = max(row[1], value[0])
                row[2] = max(row[2], value[1])
                break
        else:
            orphans.append(key)
    return rows, orphans


def miso_parts(text):
    timing = Timing(text)
    wire = timing.drivers[("spi_miso$tr_io", "I")]
    flop = wire[0][0]
    clock = 0.0
    node = (flop, "CLK")
    while node[0] != "spi_sck$tr_io":
        source, delay = timing.drivers[node]
        clock += delay
        if timing.types[source[0]] == "DCCA":
            clock += timing.arcs[(source[0], "CLKI")][0][1]
            node = (source[0], "CLKI")
        else:
            node = source
    return flop, {"clock": clock, "clock_to_out": timing.arcs[(flop, "CLK")][0][1], "output": wire[1]}


# SDF edits

def with_interconnect(text, source, sink, delay_ns):
    picoseconds = round(delay_ns * 1000)
    triple = f"({picoseconds}:{picoseconds}:{picoseconds})"
    lines = text.splitlines(keepends=True)
    hits = 0
    for index, line in enumerate(lines):
        found = re.match(r"(\s*\(INTERCONNECT (\S+) (\S+) )", line)
        if found and pin(found.group(2)) == source and pin(found.group(3)) == sink:
            lines[index] = f"{found.group(1)}{triple} {triple})\n"
            hits += 1
    assert hits == 1, (source, sink)
    return "".join(lines)


def with_clock_to_out(text, cell, delay_ns):
    picoseconds = round(delay_ns * 1000)
    lines = text.splitlines(keepends=True)
    instance = None
    hits = 0
    for index, line in enumerate(lines):
        found = re.match(r"\s*\(INSTANCE (\S*)\)", line)
        if found:
            instance = name(found.group(1))
        if instance == cell and re.match(r"\s*\(IOPATH CLK Q ", line):
            indent = line[:len(line) - len(line.lstrip())]
            triple = f"({picoseconds}:{picoseconds}:{picoseconds})"
            lines[index] = f"{indent}(IOPATH CLK Q {triple} {triple})\n"
            hits += 1
    assert hits == 1, cell
    return "".join(lines)


# rules and runs

def spec_rules():
    rules = yaml.safe_load((ROOT / "flow/timing.yaml").read_text())
    rules["clocks"] = {
        "local": {"nets": ["*ref_clk*"], "mhz": 122.88, "sources": ["port ref_clk"]},
        "spi": {"nets": ["*spi_sck*"], "mhz": 25.0, "sources": ["port spi_sck"]},
    }
    kept = ("level and toggle synchronizers", "SPI write word and address", "SPI read word")
    rules["crossing_paths"] = [rule for rule in rules["crossing_paths"] if rule["name"] in kept]
    assert len(rules["crossing_paths"]) == len(kept)
    return rules


def named_rule(rules, title):
    return next(entry for entry in rules["crossing_paths"] if entry["name"] == title)


def run(tmp_path, sdf_text, rules=None, extra=()):
    rules = spec_rules() if rules is None else rules
    sdf = tmp_path / "routed.sdf"
    sdf.write_text(sdf_text)
    rules_file = tmp_path / "rules.yaml"
    rules_file.write_text(yaml.safe_dump(rules, sort_keys=False))
    result = subprocess.run([sys.executable, str(SCRIPT), str(sdf), "--rules", str(rules_file), *extra],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def table(output, rules):
    rows = {}
    for entry in rules["crossing_paths"]:
        line = next(line for line in output.splitlines() if line.startswith(entry["name"] + " "))
        fields = line[len(entry["name"]):].split()
        rows[entry["name"]] = {"paths": int(fields[2]), "worst": None if fields[3] == "-" else float(fields[3]),
                               "bound": float(fields[4])}
    return rows


def failures(output):
    return [line for line in output.splitlines() if "FAIL" in line]


# clean design

def test_clean_design_passes_and_table_matches_the_sdf(tmp_path, routed):
    rules = spec_rules()
    code, output = run(tmp_path, routed["clean"], rules)
    assert code == 0, output
    assert not failures(output), output

    counts, orphans = expected(routed["clean"], rules)
    assert not orphans
    rows = table(output, rules)
    for entry in rules["crossing_paths"]:
        paths, delay, _ = counts[entry["name"]]
        assert paths > 0, entry["name"]
        assert rows[entry["name"]]["paths"] == paths, (entry["name"], output)
        assert rows[entry["name"]]["worst"] == pytest.approx(delay, abs=0.0015), (entry["name"], output)
        assert rows[entry["name"]]["bound"] == pytest.approx(entry["max_ns"]), entry["name"]

    # the held word really passes through logic
    assert counts["SPI write word and address"][2] >= 1
    assert counts["level and toggle synchronizers"][2] == 0


def test_summary_file_has_every_rule(tmp_path, routed):
    summary = tmp_path / "paths.txt"
    code, output = run(tmp_path, routed["clean"], extra=("--summary", str(summary)))
    assert code == 0, output
    text = summary.read_text()
    for entry in spec_rules()["crossing_paths"]:
        assert entry["name"] in text


def test_clean_miso_parts_are_reported(tmp_path, routed):
    code, output = run(tmp_path, routed["clean"])
    assert code == 0, output
    flop, parts = miso_parts(routed["clean"])
    assert flop == MISO_FLOP
    assert sum(parts.values()) < 5.0
    for value in (*parts.values(), sum(parts.values())):
        assert f"{value:.3f}" in output, (value, output)


def test_clock_insertion_is_left_out(tmp_path, routed):
    rules = spec_rules()
    sdf = routed["clean"]
    for cell, extra in (("u_regs.spi.toggle_q_TRELLIS_FF_Q", 4.0), ("u_regs.write_sync.cdc_chain_TRELLIS_FF_Q_1", 1.0)):
        source, delay = Timing(sdf).drivers[(cell, "CLK")]
        sdf = with_interconnect(sdf, source, (cell, "CLK"), delay + extra)
    code, output = run(tmp_path, sdf, rules)
    assert code == 0, output
    counts, _ = expected(routed["clean"], rules)
    row = table(output, rules)["level and toggle synchronizers"]
    assert row["worst"] == pytest.approx(counts["level and toggle synchronizers"][1], abs=0.0015), output


# bounds

@pytest.mark.parametrize("title", ["SPI write word and address", "SPI read word", "level and toggle synchronizers"])
def test_bound_just_under_the_path_fails_and_just_over_passes(tmp_path, routed, title):
    counts, _ = expected(routed["clean"], spec_rules())
    delay = counts[title][1]

    rules = spec_rules()
    named_rule(rules, title)["max_ns"] = round(delay - 0.005, 3)
    code, output = run(tmp_path, routed["clean"], rules)
    assert code != 0, output
    assert any(title in line for line in failures(output)), output

    rules = spec_rules()
    named_rule(rules, title)["max_ns"] = round(delay + 0.005, 3)
    code, output = run(tmp_path, routed["clean"], rules)
    assert code == 0, output


def test_held_word_lengthened_in_the_sdf_fails(tmp_path, routed):
    timing = Timing(routed["clean"])
    start = "u_regs.spi.write_data_TRELLIS_FF_Q_3"
    sink, _ = timing.wires[(start, "Q")][0]
    sdf = with_interconnect(routed["clean"], (start, "Q"), sink, 16.0)
    rules = spec_rules()
    code, output = run(tmp_path, sdf, rules)
    assert code != 0, output
    assert any("SPI write word and address" in line for line in failures(output)), output
    counts, _ = expected(sdf, rules)
    assert counts["SPI write word and address"][1] > 15.97
    assert table(output, rules)["SPI write word and address"]["worst"] == pytest.approx(
        counts["SPI write word and address"][1], abs=0.0015)


def test_held_word_lengthened_to_just_under_its_bound_passes(tmp_path, routed):
    timing = Timing(routed["clean"])
    start = "u_regs.spi.write_data_TRELLIS_FF_Q_3"
    sink, wire = timing.wires[(start, "Q")][0]

    # After 10 ns more this net carries the worst path, so the second edit lands it exactly.
    longer = with_interconnect(routed["clean"], (start, "Q"), sink, wire + 10.0)
    delay = expected(longer, spec_rules())[0]["SPI write word and address"][1]
    sdf = with_interconnect(routed["clean"], (start, "Q"), sink, wire + 10.0 + 15.965 - delay)
    assert expected(sdf, spec_rules())[0]["SPI write word and address"][1] == pytest.approx(15.965, abs=0.0015)

    code, output = run(tmp_path, sdf)
    assert code == 0, output


# rule matching

def test_crossing_that_no_rule_names_fails(tmp_path, routed):
    rules = spec_rules()
    rules["crossing_paths"] = [entry for entry in rules["crossing_paths"] if entry["name"] != "SPI read word"]
    code, output = run(tmp_path, routed["clean"], rules)
    assert code != 0, output
    assert any("read_hold" in line for line in failures(output)), output


def test_rule_that_matches_no_path_fails(tmp_path, routed):
    rules = spec_rules()
    rules["crossing_paths"].append({"name": "status word", "kind": "held", "from": "spi", "to": "local",
                                    "source": ["u_regs.spi.status*"], "max_ns": 15.97})
    code, output = run(tmp_path, routed["clean"], rules)
    assert code != 0, output
    assert any("status word" in line for line in failures(output)), output


def test_first_matching_rule_takes_the_path(tmp_path, routed):
    rules = spec_rules()
    broad = {"name": "any SPI to local", "kind": "held", "from": "spi", "to": "local", "max_ns": 15.97}
    rules["crossing_paths"].insert(1, broad)
    code, output = run(tmp_path, routed["clean"], rules)
    assert code != 0, output
    rows = table(output, rules)
    counts, _ = expected(routed["clean"], spec_rules())
    assert rows["any SPI to local"]["paths"] == counts["SPI write word and address"][0]
    assert rows["SPI write word and address"]["paths"] == 0
    assert any("SPI write word and address" in line for line in failures(output)), output


def test_rule_that_names_other_pins_fails(tmp_path, routed):
    rules = spec_rules()
    named_rule(rules, "level and toggle synchronizers")["pins"] = ["LSR"]
    code, output = run(tmp_path, routed["clean"], rules)
    assert code != 0, output
    assert any("cdc_chain" in line for line in failures(output)), output


def test_synchronizer_with_logic_in_front_fails(tmp_path, routed):
    rules = spec_rules()
    counts, orphans = expected(routed["sync_logic"], rules)
    assert not orphans
    assert counts["level and toggle synchronizers"][2] >= 1
    assert counts["level and toggle synchronizers"][1] < 8.13
    code, output = run(tmp_path, routed["sync_logic"], rules)
    assert code != 0, output
    assert any("level and toggle synchronizers" in line for line in failures(output)), output


def test_clock_from_an_unnamed_source_fails(tmp_path, routed):
    rules = spec_rules()
    rules["clocks"]["spi"]["sources"] = ["port spi_cs_n"]
    code, output = run(tmp_path, routed["clean"], rules)
    assert code != 0, output
    assert any("spi_sck" in line for line in failures(output)), output


# reset chain

def reset_rules():
    rules = spec_rules()
    full = yaml.safe_load((ROOT / "flow/timing.yaml").read_text())
    rules["crossing_paths"].insert(1, named_rule(full, "reset assertion"))
    return rules


def test_reset_chain_set_through_its_lut_passes(tmp_path, routed):
    rules = reset_rules()
    counts, orphans = expected(routed["reset_chain"], rules)
    assert not orphans
    assert counts["reset assertion"][0] > 0 and counts["reset assertion"][2] >= 1
    code, output = run(tmp_path, routed["reset_chain"], rules)
    assert code == 0, output
    rows = table(output, rules)
    for title, (paths, delay, _) in counts.items():
        assert rows[title]["paths"] == paths, (title, output)
        assert rows[title]["worst"] == pytest.approx(delay, abs=0.0015), (title, output)


def test_reset_rule_names_its_driver(tmp_path, routed):
    rules = reset_rules()
    named_rule(rules, "reset assertion")["driver"] = ["u_clocking.*_reset.other*"]
    code, output = run(tmp_path, routed["reset_chain"], rules)
    assert code != 0, output
    assert any("reset assertion" in line for line in failures(output)), output


def test_reset_chain_without_its_rule_fails(tmp_path, routed):
    code, output = run(tmp_path, routed["reset_chain"])
    assert code != 0, output
    assert any("spi_reset" in line for line in failures(output)), output


def test_reset_assertion_over_its_bound_fails(tmp_path, routed):
    sink = ("u_clocking.g_reset.spi_reset.cdc_chain_TRELLIS_FF_Q", "LSR")
    source, _ = Timing(routed["reset_chain"]).drivers[sink]
    sdf = with_interconnect(routed["reset_chain"], source, sink, 16.3)
    code, output = run(tmp_path, sdf, reset_rules())
    assert code != 0, output
    assert any("reset assertion" in line for line in failures(output)), output


def test_reset_rule_held_to_a_single_net_fails(tmp_path, routed):
    rules = reset_rules()
    named_rule(rules, "reset assertion")["single_net"] = True
    code, output = run(tmp_path, routed["reset_chain"], rules)
    assert code != 0, output
    assert any("reset assertion" in line for line in failures(output)), output


# MISO path

def test_miso_flop_on_the_rising_edge_fails(tmp_path, routed):
    rules = spec_rules()
    _, orphans = expected(routed["miso_rising"], rules)
    assert not orphans
    assert Timing(routed["miso_rising"]).edge[MISO_FLOP] == "posedge"
    code, output = run(tmp_path, routed["miso_rising"], rules)
    assert code != 0, output
    assert failures(output), output
    assert all("MISO" in line or MISO_FLOP in line or "spi_miso" in line for line in failures(output)), output


def test_miso_flop_on_another_clock_fails(tmp_path, routed):
    rules = spec_rules()
    rules["crossing_paths"].append({"name": "MISO stand-in", "kind": "held", "from": "spi", "to": "local",
                                    "sink": [MISO_FLOP + "*"], "max_ns": 8.13})
    _, orphans = expected(routed["miso_local"], rules)
    assert not orphans
    code, output = run(tmp_path, routed["miso_local"], rules)
    assert code != 0, output
    assert failures(output), output
    assert all("MISO" in line or MISO_FLOP in line or "spi_miso" in line for line in failures(output)), output


def miso_edit(text, part, value):
    timing = Timing(text)
    flop, parts = miso_parts(text)
    if part == "clock":
        source, wire = timing.drivers[("$gbuf$spi_sck$TRELLIS_IO_IN", "CLKI")]
        return with_interconnect(text, source, ("$gbuf$spi_sck$TRELLIS_IO_IN", "CLKI"),
                                 wire + value - parts["clock"])
    if part == "clock_to_out":
        return with_clock_to_out(text, flop, value)
    return with_interconnect(text, (flop, "Q"), ("spi_miso$tr_io", "I"), value)


@pytest.mark.parametrize("part", ["clock", "clock_to_out", "output"])
def test_miso_part_over_its_allotment_fails(tmp_path, routed, part):
    allotment = spec_rules()["io_paths"][0]["allotment_ns"][part]
    sdf = miso_edit(routed["clean"], part, allotment + 0.05)
    assert miso_parts(sdf)[1][part] == pytest.approx(allotment + 0.05, abs=0.0015)
    code, output = run(tmp_path, sdf)
    assert code != 0, output
    assert f"{allotment + 0.05:.3f}" in output, output
    assert any("MISO" in line or "spi_miso" in line for line in failures(output)), output


def test_miso_parts_just_under_their_allotments_pass(tmp_path, routed):
    allotments = spec_rules()["io_paths"][0]["allotment_ns"]
    sdf = routed["clean"]
    for part, allotment in allotments.items():
        sdf = miso_edit(sdf, part, allotment - 0.005)
    parts = miso_parts(sdf)[1]
    assert sum(parts.values()) == pytest.approx(sum(allotments.values()) - 0.015, abs=0.003)
    code, output = run(tmp_path, sdf)
    assert code == 0, output


def test_miso_clock_part_counts_the_route_behind_the_buffer(tmp_path, routed):
    timing = Timing(routed["clean"])
    source, wire = timing.drivers[(MISO_FLOP, "CLK")]
    sdf = with_interconnect(routed["clean"], source, (MISO_FLOP, "CLK"), wire + 0.5)
    clock = miso_parts(routed["clean"])[1]["clock"] + 0.5
    code, output = run(tmp_path, sdf)
    assert f"{clock:.3f}" in output, output
    assert (code == 0) == (clock <= 3.6), output


# bad input

def test_missing_sdf_fails(tmp_path):
    rules_file = tmp_path / "rules.yaml"
    rules_file.write_text(yaml.safe_dump(spec_rules()))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.sdf"), "--rules", str(rules_file)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode != 0


def test_missing_rules_file_fails(tmp_path, routed):
    sdf = tmp_path / "routed.sdf"
    sdf.write_text(routed["clean"])
    result = subprocess.run([sys.executable, str(SCRIPT), str(sdf), "--rules", str(tmp_path / "none.yaml")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode != 0


def test_unparsed_sdf_line_fails(tmp_path, routed):
    sdf = routed["clean"].replace("(INTERCONNECT ", "(INTERCONECT ", 1)
    code, output = run(tmp_path, sdf)
    assert code != 0, output


def test_malformed_delay_fails(tmp_path, routed):
    line = next(line for line in routed["clean"].splitlines() if "u_regs.spi.write_data_TRELLIS_FF_Q_3/Q" in line)
    code, output = run(tmp_path, routed["clean"].replace(line, re.sub(r"\(\d+:", "(x:", line)))
    assert code != 0, output


@pytest.mark.parametrize("fraction", [0.5, 0.99])
def test_truncated_sdf_fails(tmp_path, routed, fraction):
    text = routed["clean"]
    code, output = run(tmp_path, text[:int(len(text) * fraction)])
    assert code != 0, output


def test_unknown_cell_type_fails(tmp_path, routed):
    timing = Timing(routed["clean"])
    start = "u_regs.spi.write_data_TRELLIS_FF_Q_3"
    (cell, _), _ = timing.wires[(start, "Q")][0]
    assert timing.types[cell] == "TRELLIS_COMB"
    text = routed["clean"].replace(f'(CELLTYPE "TRELLIS_COMB")\n    (INSTANCE {cell})',
                                   f'(CELLTYPE "TRELLIS_WIDGET")\n    (INSTANCE {cell})')
    assert text != routed["clean"]
    code, output = run(tmp_path, text)
    assert code != 0, output


def test_combinational_loop_fails(tmp_path, routed):
    timing = Timing(routed["clean"])
    inputs = {}
    for (cell, port) in timing.arcs:
        if timing.types[cell] == "TRELLIS_COMB" and (cell, port) in timing.drivers:
            inputs.setdefault(cell, port)

    # one LUT into another, whose output then replaces the first one's input
    pairs = [(first, second, timing.arcs[(second, port)][0][0])
             for (first, _), wires in timing.wires.items() if first in inputs
             for (second, port), _ in wires if (second, port) in timing.arcs and second in inputs]
    first, second, back = pairs[0]
    source, _ = timing.drivers[(first, inputs[first])]
    lines = routed["clean"].splitlines(keepends=True)
    tokens = {}
    for line in lines:
        found = re.match(r"\s*\(INTERCONNECT (\S+) ", line)
        if found:
            tokens[pin(found.group(1))] = found.group(1)
    for index, line in enumerate(lines):
        found = re.match(r"(\s*\(INTERCONNECT )(\S+)( (\S+) .*)", line, re.DOTALL)
        if found and pin(found.group(2)) == source and pin(found.group(4)) == (first, inputs[first]):
            lines[index] = found.group(1) + tokens[(second, back)] + found.group(3)
    text = "".join(lines)
    assert text != routed["clean"]
    code, output = run(tmp_path, text)
    assert code != 0, output


def test_empty_sdf_fails(tmp_path):
    code, output = run(tmp_path, "")
    assert code != 0, output


def test_other_timescale_is_not_read_as_picoseconds(tmp_path, routed):
    code, output = run(tmp_path, routed["clean"].replace("(TIMESCALE 1ps)", "(TIMESCALE 1ns)"))
    assert code != 0, output


@pytest.mark.parametrize("section", ["clocks", "crossing_paths", "io_paths"])
def test_rules_without_a_section_fail(tmp_path, routed, section):
    rules = spec_rules()
    del rules[section]
    code, output = run(tmp_path, routed["clean"], rules)
    assert code != 0, output


def test_rules_with_an_empty_section_fail(tmp_path, routed):
    rules = spec_rules()
    rules["crossing_paths"] = []
    code, output = run(tmp_path, routed["clean"], rules)
    assert code != 0, output


# A rules entry the script does not read is an unparsed line, so it must
# fail, or it would widen the rule or drop its single-net test without a word.
def test_rule_with_an_unknown_key_fails(tmp_path, routed):
    rules = spec_rules()
    entry = named_rule(rules, "SPI write word and address")
    entry["sinks"] = entry.pop("sink")
    code, output = run(tmp_path, routed["clean"], rules)
    assert code != 0, output


def test_rule_with_an_unknown_kind_fails(tmp_path, routed):
    rules = spec_rules()
    named_rule(rules, "level and toggle synchronizers")["kind"] = "synchroniser"
    code, output = run(tmp_path, routed["sync_logic"], rules)
    assert code != 0, output


def test_rule_without_a_bound_fails(tmp_path, routed):
    rules = spec_rules()
    del named_rule(rules, "SPI read word")["max_ns"]
    code, output = run(tmp_path, routed["clean"], rules)
    assert code != 0, output

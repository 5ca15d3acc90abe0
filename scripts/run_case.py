#!/usr/bin/env python3
"""Run one case through the model's vector writer and the top-level testbench."""

import argparse
import contextlib
import fcntl
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

import yaml

import trace_checks

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
TESTBENCH = os.path.join(ROOT, "tb", "top", "dfc_top_tb.sv")
LOOPBACK = os.path.join(ROOT, "tb", "top", "link_loopback.sv")

# Internal signals of the latency measure, exact in local clocks
PROBES = {
    "DFC_LOCAL_CLK": "u_dfc.local_clk",
    "DFC_SYMBOL_EVENT": "u_dfc.symbol_event",
    "DFC_LINK_START": "u_dfc.link_start",
}

# Local PLL and resets, for a local reset made by a lock loss
RESET_PROBES = {
    "DFC_LOCAL_PLL": "u_dfc.u_clocking.local_pll",
    "DFC_LOCAL_RST": "u_dfc.local_rst",
    "DFC_REGS_RST": "u_dfc.regs_rst",
    "DFC_RADIO_RST": "u_dfc.radio_rst",
    "DFC_LOOP_RST": "u_dfc.loop_rst",
    "DFC_READ_SEEN": "u_dfc.u_regs.read_seen",
    "DFC_READ_TOGGLE": "u_dfc.u_regs.read_toggle",
}

# Register block write strobe and data, and the cutoff, for forced CONTROL writes
MODE_PROBES = {
    "DFC_REGS_WRITE": "u_dfc.u_regs.write_control",
    "DFC_REGS_WRITE_DATA": "u_dfc.u_regs.write_data_q",
    "DFC_CUTOFF": "u_dfc.regs_stage_boundary",
    "DFC_CUTOFF_SUBFRAME": "u_dfc.regs_stage_subframe",
}

# Register block's IRQ_STATUS write strobe, for IRQ_STATUS writes placed after a cutoff
IRQ_PROBES = {
    "DFC_IRQ_WRITE": "u_dfc.u_regs.write_irq_status",
}

def each_unit(path):
    return "{" + ",".join(f"u_dfc.g_path[{unit}].{path}" for unit in (2, 1, 0)) + "}"


# Bin buffer ports of the three FFT units and the symbol's mode, for the bank-use check
BANK_PROBES = {
    "DFC_BANK_WRITE": each_unit("u_fft.bin_buffer.write_enable"),
    "DFC_BANK_WRITE_ADDRESS": each_unit("u_fft.bin_buffer.write_address"),
    "DFC_BANK_WRITE_TAG": each_unit("u_fft.bin_tag"),
    "DFC_WINDOW_START": each_unit("u_cleanup.window.start"),
    "DFC_WINDOW_BANK": each_unit("u_cleanup.window.bank"),
    "DFC_CLEANUP_WRITE": "u_dfc.port_b_we",
    "DFC_CLEANUP_ADDRESS": "u_dfc.port_b_addr",
    "DFC_LINK_READ": "u_dfc.bufb_en",
    "DFC_LINK_ADDRESS": "u_dfc.bufb_addr",
    "DFC_BODY_EXTENDED": "u_dfc.bcast_extended",
}

# radio_ok at the link scheduler and at the receiver, for the loss-to-header check
LOSS_PROBES = {
    "DFC_RADIO_OK": "u_dfc.link_stage_radio_ok",
    "DFC_RECEIVER_OK": "u_dfc.radio_ok",
}

# Settings of the testbench that a case may give in its testbench section
TESTBENCH_SETTINGS = ("lock_loss_ns", "first_access_ns", "radio_phase_ns", "first_write_control",
                      "reset_reads_ns", "stop_reads_ns", "stop_status", "stop_reset")
# settings that do not pass as +key=value
LISTED_SETTINGS = ("first_write_control", "reset_reads_ns", "stop_reads_ns", "stop_status", "stop_reset")

# CONTROL as the host writes it
CONTROL_HOST_SCHEDULE = 0x1
CONTROL_EXTENDED_CP = 0x4

# A planted fault is caught when the run fails and every error it reports is
# one that the fault explains, so a run that fails for another reason does not count.
PLANT_SYMBOL = 5
PLANT_RE = 1000
PLANT_MESSAGES = {
    ("design", "re"): (f"symbol {PLANT_SYMBOL} (", f" RE {PLANT_RE}: "),
    ("loopback", "re"): (f"symbol {PLANT_SYMBOL} (", f" RE {PLANT_RE}: "),
    ("design", "latency"): ("local clocks after a symbol event",),
    ("design", "bound"): ("after its last input sample, over",),
    ("design", "reset"): ("after local_rst fell", "after their reset fell"),
    ("design", "late_count"): ("LATE_SCHEDULES: read 0014 gave",),
    ("design", "bank"): ("bank use: ",),
    ("design", "bank_margin"): ("bank use: ",),
    ("design", "loss_valid"): ("has valid = 1",),
    ("design", "loss_bound"): ("after it, over the bound of",),
    ("loopback", "latency"): (f"symbol {PLANT_SYMBOL}: header group 0 is not", "port latency moves"),
    ("loopback", "latency_extended"): ("header group 0 is not 10944 local clocks", "port latency moves",
                                       "at a change of prefix mode"),
    ("loopback", "unknown"): ("unknown output: ", "unknown level on the baseband lanes", f"symbol {PLANT_SYMBOL} ("),
}
UNEXPLAINED_OK = ("further errors are counted",)

# A latency bound below the 17,362 to 17,364 clocks measured to the last RE, for --plant bound
BOUND_PLANT = 17300

# The link's last read of s at E(s) + 17,338 taken 2,000 clocks later in
# normal CP and 4,000 in extended CP, past the first writes of s + 2 in both
# modes, for --plant bank, and margins above the 282 and 3,226 clocks to
# s + 2 and the 391 and 1,863 clocks to the window of s + 1 measured at
# 0 ppm, for --plant bank_margin
BANK_PLANT = ("+bank_read_end=19338", "+bank_read_end_extended=21338")
BANK_MARGIN_PLANT = ("+bank_margin=300", "+bank_margin_extended=3300", "+port_b_margin=400",
                     "+port_b_margin_extended=1900")

# t_f taken 200,000 clocks late, after the relock of tb_stop_mid_symbol, so
# that a valid header follows it, for --plant loss_valid, and the bound 1,500
# clocks below one period, under the 7,423 clocks of a change to normal CP,
# for --plant loss_bound
LOSS_PLANTS = {"loss_valid": ("+loss_shift=200000",), "loss_bound": ("+loss_jitter=-1500",)}

# A case may carry a known miss of the design, such as the loss bound at a
# change to extended CP. It passes only if its run fails on that check and on
# nothing else, and fails if the miss is gone, so the mark is removed then.
KNOWN_MISSES = {"loss_bound": ("after it, over the bound of",)}


def known_miss(case, text, code):
    """Whether a run failed on the case's known miss alone, and the lines that show it."""
    miss = case.get("known_miss")
    if miss is None:
        return None, []
    if miss not in KNOWN_MISSES:
        raise SystemExit(f"run_case: no known miss called {miss}")
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    explained = [line for line in errors if any(m in line for m in KNOWN_MISSES[miss])]
    failed = code != 0 and "\nFAIL dfc_top_tb" in "\n" + text
    return failed and bool(explained) and len(explained) == len(errors), explained

# Signals of the full-length trace, read only with +trace=FILE
TRACE_PROBES = {
    "DFC_TRACE": "1",
    "DFC_RADIO_CLK": "u_dfc.radio_sclk",
    "DFC_FIFO_WRITE": "u_dfc.u_rx.fifo_write",
    "DFC_FIFO_OVERFLOW": "u_dfc.u_rx.write_overflow",
    "DFC_FIFO_LEVEL": "u_dfc.fifo_level",
    "DFC_SMP_VALID": "u_dfc.smp_valid",
    "DFC_SMP_INDEX": "u_dfc.smp_index",
    "DFC_SMP_SYMBOL": "u_dfc.smp_symbol",
    "DFC_SMP_SUBFRAME": "u_dfc.smp_subframe",
    "DFC_BODY_SYMBOL": "u_dfc.bcast_symbol",
    "DFC_BODY_SUBFRAME": "u_dfc.bcast_subframe",
    "DFC_TAKE_UP": "u_dfc.schedule_take_up",
    "DFC_SCHED_WE": "u_dfc.g_path[0].path_sched_we",
    "DFC_SCHED_PATH": "u_dfc.g_path[0].path_sched_path",
    "DFC_SCHED_SYMBOL": "u_dfc.g_path[0].path_sched_symbol",
    "DFC_SCHED_DATA": "u_dfc.g_path[0].path_sched_data",
    "DFC_HOST_LOOP_RESET": "u_dfc.host_loop_reset",
    "DFC_MAILBOX_NEW": "{" + ",".join(f"u_dfc.u_loop.unit[{u}].mailbox_sync.synced^u_dfc.u_loop.unit[{u}].mailbox_sync.seen"
                                      for u in (2, 1, 0)) + "}",
}
TRACE_PLANTS = trace_checks.CHECKS


def loss_placement(case, text):
    """Clocks from E(s) of the case's named symbol to t_f of its first loss, and the line that shows it."""
    placed = case["loss_placed"]
    number = (int(case.get("first_subframe", 0)) + int(placed["subframe"])) % 10
    line = next((line for line in text.splitlines() if line.startswith("loss 0: t_f")), None)
    found = re.search(rf"E\(s\) \+ (\d+) of subframe {number} symbol {int(placed['symbol'])}\b", line or "")
    return (int(found.group(1)) if found else None), line or "no loss in the log"


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in sorted(set(paths)):
        hasher.update(os.path.relpath(path, ROOT).encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def up_to_date(stamp, value, outputs):
    if not all(os.path.exists(p) for p in outputs) or not os.path.exists(stamp):
        return False
    with open(stamp) as handle:
        return handle.read().strip() == value


def write_stamp(stamp, value):
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value + "\n")


@contextlib.contextmanager
def locked(path):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        yield


def run(command, log=None, timeout=None):
    print("+ " + " ".join(command), flush=True)
    if log is None:
        return subprocess.call(command, cwd=ROOT, timeout=timeout)
    with open(log, "w") as handle:
        return subprocess.call(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)


def model_env():
    env = dict(os.environ)
    env["PYTHONPATH"] = os.path.join(ROOT, "model") + os.pathsep + env.get("PYTHONPATH", "")
    return env


def vectors(case_path, name):
    output = os.path.join(BUILD, "vectors", name)
    sources = glob.glob(os.path.join(ROOT, "model", "dfcmodel", "**", "*.py"), recursive=True)
    value = digest(sources + [case_path], "vectors")
    stamp = os.path.join(BUILD, "tb", "stamps", f"vectors_{name}")
    files = [os.path.join(output, f) for f in ("radio.txt", "spi.txt", "expect.txt", "schedule.txt", "summary.json",
                                                "irq.txt")]
    with locked(stamp + ".lock"):
        if up_to_date(stamp, value, files):
            print(f"vectors: {os.path.relpath(output, ROOT)} up to date")
            return output
        if os.path.exists(stamp):
            os.remove(stamp)
        # Vectors are written aside and swapped in whole, so a run that has
        # them open keeps reading the old files.
        staging = output + ".new"
        shutil.rmtree(staging, ignore_errors=True)
        command = [sys.executable, "-m", "dfcmodel.vectors", os.path.relpath(case_path, ROOT),
                   os.path.relpath(staging, ROOT)]
        print("+ PYTHONPATH=model " + " ".join(command[1:]), flush=True)
        if subprocess.call(command, cwd=ROOT, env=model_env()) != 0:
            raise SystemExit(f"run_case: the model could not write vectors for {name}")
        if os.path.exists(output):
            shutil.rmtree(output + ".old", ignore_errors=True)
            os.rename(output, output + ".old")
        os.rename(staging, output)
        shutil.rmtree(output + ".old", ignore_errors=True)
        write_stamp(stamp, value)
    return output


def last_listed(expect):
    """Subframe, symbol and prefix mode of the last header in expect.txt."""
    last = None
    with open(expect) as handle:
        for line in handle:
            if line.startswith("H "):
                last = line
    if last is None:
        raise SystemExit("run_case: expect.txt lists no symbol")
    word = int(last.split()[1], 16)
    return (word >> 20) & 0xF, (word >> 16) & 0xF, bool(word >> 7 & 1)


def last_before_end(case):
    """Subframe number and symbol of the last body before a stop to the end, or None without one.

    The radio stays stopped from that stop, so the list ends with the symbol
    whose body ended before it.
    """
    stops = [e for e in case.get("events", []) if e.get("stop") == "end"]
    if not stops:
        return None
    at = stops[0]["at"]
    if len(stops) > 1 or not isinstance(at, dict) or not -512 <= int(at.get("body_sample", 0)) < 2048:
        raise SystemExit("run_case: a case has at most one stop to the end, at {subframe, symbol, body_sample} "
                         "with body_sample from -512 to 2047")
    subframe, symbol = int(at.get("subframe", 0)), int(at.get("symbol", 0))
    if symbol == 0:
        raise SystemExit("run_case: a stop to the end must lie in symbol 1 or later")
    return (int(case.get("first_subframe", 0)) + subframe) % 10, symbol - 1


def design_sources(listing):
    top = os.path.join(ROOT, "rtl", "dfc_top.sv")
    if not os.path.exists(top):
        raise SystemExit("run_case: rtl/dfc_top.sv does not exist")
    files, options = [], []
    with open(listing) as handle:
        for line in handle:
            entry = line.split("//")[0].split("#")[0].strip()
            if not entry:
                continue
            if entry.startswith("+incdir+"):
                options.append(entry)
            elif entry.endswith((".sv", ".v", ".svh", ".vh")):
                files.append(os.path.join(ROOT, entry))
            else:
                raise SystemExit(f"run_case: cannot use '{entry}' of {os.path.relpath(listing, ROOT)}")
    if top not in files:
        raise SystemExit(f"run_case: {os.path.relpath(listing, ROOT)} does not list rtl/dfc_top.sv")
    return files, options


def design_probes():
    """Every probe of the design build, which the coverage build must share."""
    return dict(PROBES, **TRACE_PROBES, **RESET_PROBES, **MODE_PROBES, **BANK_PROBES, **LOSS_PROBES, **IRQ_PROBES)


def build(simulator, dut, listing):
    if dut == "loopback":
        sources, options, defines = [LOOPBACK], [], dict(PROBES, DFC_DUT="link_loopback")
    else:
        sources, options = design_sources(listing)
        sources = sources + sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
        defines = design_probes()
    sources = [TESTBENCH] + sources
    missing = [p for p in sources if not os.path.exists(p)]
    if missing:
        raise SystemExit(f"run_case: missing {' '.join(missing)}")

    # Each content gets its own folder, so a run never sees its binary replaced
    # by a build for sources that changed while it was running.
    top = os.path.join(BUILD, "tb", f"{simulator}_{dut}")
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--x-initial", "unique", "-j", "6", "--Mdir", "obj", "--top-module", "dfc_top_tb",
                   "-o", "dfc_top_tb"]
        command += [f"+define+{k}={v}" for k, v in defines.items()] + options
        output = os.path.join("obj", "dfc_top_tb")
    else:
        command = ["iverilog", "-g2012", "-s", "dfc_top_tb", "-o", "dfc_top_tb.vvp", "-DDFC_FOUR_STATE"]
        command += [f"-D{k}={v}" for k, v in defines.items()]
        command += ["-I" + o[len("+incdir+"):] for o in options]
        output = "dfc_top_tb.vvp"
    command += [os.path.relpath(p, ROOT) for p in sources]

    value = digest(sources, " ".join(command))
    folder = os.path.join(top, value[:16])
    binary = os.path.join(folder, output)
    stamp = os.path.join(folder, "stamp")
    with locked(os.path.join(top, "build.lock")):
        if up_to_date(stamp, value, [binary]):
            print(f"build: {os.path.relpath(binary, ROOT)} up to date")
            return binary
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        command = [os.path.join(folder, c) if c in ("obj", output) else c for c in command]
        log = os.path.join(folder, "build.log")
        if run(command, log) != 0 or not os.path.exists(binary):
            with open(log) as handle:
                sys.stdout.write("".join(handle.readlines()[-40:]))
            raise SystemExit(f"run_case: the {simulator} build failed, see {os.path.relpath(log, ROOT)}")
        write_stamp(stamp, value)

        # keep the three newest builds, a running binary survives the removal
        builds = sorted(glob.glob(os.path.join(top, "*", "stamp")), key=os.path.getmtime)
        for old in builds[:-3]:
            shutil.rmtree(os.path.dirname(old), ignore_errors=True)
    return binary


def plant_expect(source, folder):
    """Copy of expect.txt with bit 0 of one RE flipped."""
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "expect.txt")
    symbol = -1
    index = None
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if line.startswith("H "):
                symbol += 1
                index = 0
            elif not line.startswith("#") and symbol >= 0:
                if symbol == PLANT_SYMBOL and index == PLANT_RE:
                    line = f"{int(line, 16) ^ 1:08x}\n"
                index += 1
            out.write(line)
    if symbol < PLANT_SYMBOL:
        raise SystemExit(f"run_case: the case has no symbol {PLANT_SYMBOL} to plant a wrong RE in")
    return target


# Interrupt plants, each a wrong expectation in a copy of the case's vectors:
# a known stretch of irq_n with the other level, IRQ_STATUS read at the end
# and in the host program with bit 6 flipped, the host's wait for irq_n with
# its window 40 clocks late, and a placed IRQ_STATUS write one clock late.
IRQ_PLANTS = ("irq_level", "irq_final", "irq_read", "irq_wait", "irq_placed")
IRQ_PLANT_MESSAGES = {
    ("design", "irq_level"): ("irq_n ",),
    ("design", "irq_final"): ("interrupt at the end: read 0004 gave",),
    ("design", "irq_read"): ("read 0004 gave",),
    ("design", "irq_wait"): ("irq_n fell at local clock",),
    ("design", "irq_placed"): ("placed IRQ_STATUS write", "irq_n ", "read 0004 gave"),
}
PLANT_MESSAGES.update(IRQ_PLANT_MESSAGES)


def irq_plant(folder, work, plant):
    """Copy of the vectors with one interrupt expectation made wrong, or None when the case has none to change."""
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for name in os.listdir(folder):
        if name not in ("spi.txt", "irq.txt"):
            os.symlink(os.path.join(folder, name), os.path.join(work, name))
    changed = False
    for name in ("spi.txt", "irq.txt"):
        with open(os.path.join(folder, name)) as handle:
            lines = handle.readlines()
        for index, line in enumerate(lines):
            field = line.split()
            if changed or not field:
                continue
            if name == "irq.txt" and plant == "irq_level" and field[0] == "L" and field[3] == "0":
                field[3] = "1"
            elif name == "irq.txt" and plant == "irq_final" and field[0] == "F" and field[2] == "0004":
                field[3] = f"{int(field[3], 16) ^ 0x40:08x}"
            elif name == "irq.txt" and plant == "irq_placed" and field[0] == "P":
                field[2] = str(int(field[2]) + 1)
            elif name == "spi.txt" and plant == "irq_read" and field[-3:-1] == ["R", "0004"] and field[-1] != "-":
                field[-1] = f"{int(field[-1], 16) ^ 0x40:08x}"
            elif name == "spi.txt" and plant == "irq_wait" and field[:2] == ["ON", "IRQ"]:
                field[2:4] = [f"{float(value) + 40.0:.2f}" for value in field[2:4]]
            else:
                continue
            lines[index] = " ".join(field) + "\n"
            changed = True
        with open(os.path.join(work, name), "w") as handle:
            handle.writelines(lines)
    return work if changed else None


def hold_placement(trace_path, hold):
    """Clocks from the deadline of s + 3 to the last entry of the held round at the NCO units."""
    events, take_ups, writes = [], [], []
    with open(trace_path) as handle:
        for line in handle:
            field = line.split()
            if field and field[0] in ("E", "B"):
                (events if field[0] == "E" else take_ups).append(tuple(int(v) for v in field[1:4]))
            elif field and field[0] == "W":
                writes.append((int(field[1]), int(field[2]), int(field[3])))
    subframe, dmrs = int(hold["subframe"]), int(hold["dmrs"])
    start = next((clock for clock, f, t in events if (f, t) == (subframe, dmrs)), None)
    if start is None:
        return None, f"no symbol event of DMRS {dmrs} in subframe {subframe}"
    take_up = next((clock for clock, f, t in take_ups if clock > start and t == dmrs + 3), None)
    # The round's last entry is the last write of user 4 up to the placement,
    # whether the round writes six entries or seven. A hold past the deadline
    # of s + 4 ends more than a symbol after the take-up of s + 3.
    until = (take_up or 0) + 64 + max(0, int(hold["offset"]))
    last = [clock for clock, path, _ in writes if start < clock <= until and path == 4]
    if take_up is None or not last:
        return None, "the held round has no take-up of s + 3 or no last entry of user 4"
    return last[-1] - (take_up - 1), f"last entry of user 4 at clock {last[-1]}, take-up of s + 3 at {take_up}"


PLACED_KINDS = {"event": 0, "take_up": 1, "mailbox": 2}


def placed_resets(trace_path, placed, first_subframe):
    """Clocks from each placed loop reset's anchor to its request in the trace, and what was found."""
    lines = {"E": [], "B": [], "A": [], "R": []}
    with open(trace_path) as handle:
        for line in handle:
            field = line.split()
            if field and field[0] in lines:
                lines[field[0]].append(tuple(int(v) for v in field[1:]))
    requests = [clock for clock, in lines["R"]]
    results = []
    for entry in placed:
        number = (first_subframe + int(entry["subframe"])) % 10
        wanted = (number, int(entry["symbol"]))
        kind = entry["anchor"]
        marks = lines["B"] if kind == "take_up" else lines["E"]
        anchor = next((clock for clock, subframe, symbol in marks if (subframe, symbol) == wanted), None)
        if anchor is not None and kind == "mailbox":
            anchor = next((clock for clock, _ in lines["A"] if clock > anchor), None)
        if anchor is None:
            results.append((entry, None, f"no {kind} anchor of subframe {number} symbol {wanted[1]}"))
            continue
        near = min(requests, key=lambda clock: abs(clock - anchor), default=None)
        offset = None if near is None else near - anchor
        results.append((entry, offset, f"{kind} of subframe {number} symbol {wanted[1]} at clock {anchor}, "
                                       f"request at {near}"))
    return results, len(requests)


def placed_mode_writes(trace_path, placed, first_subframe, control):
    """Clocks from each placed mode write's cutoff to the forced write with its value in the trace."""
    cutoffs, writes = [], []
    with open(trace_path) as handle:
        for line in handle:
            field = line.split()
            if field and field[0] == "C":
                cutoffs.append((int(field[1]), int(field[2])))
            elif field and field[0] == "K":
                writes.append((int(field[1]), int(field[2], 16)))
    results = []
    for entry in placed:
        number = (first_subframe + int(entry["cutoff"])) % 10
        value = control | (CONTROL_EXTENDED_CP if entry["extended"] else 0)
        cutoff = next((clock for clock, subframe in cutoffs if subframe == number), None)
        if cutoff is None:
            results.append((entry, None, f"no cutoff of subframe {number}"))
            continue
        near = [clock for clock, data in writes if data == value and abs(clock - cutoff) <= 64]
        offset = near[0] - cutoff if len(near) == 1 else None
        results.append((entry, offset, f"cutoff of subframe {number} at clock {cutoff}, {len(near)} writes of "
                                       f"{value:08x} within 64 clocks of it"))
    return results


def cut_rounds(trace_path, vectors):
    """Writes made and due in every round that the model marks as one a loop reset may cut."""
    trace = trace_checks.Trace(trace_path)
    mode_of = trace_checks.Modes(vectors).walker()
    events = [(clock, subframe, symbol) for clock, subframe, symbol in trace.events
              if symbol in trace_checks.DMRS[mode_of(subframe)]]
    result = []
    for record in trace_checks.schedule_rounds(os.path.join(vectors, "schedule.txt")):
        if not record["cut"]:
            continue
        start = next((i for i, e in enumerate(events) if e[1:] == (record["subframe"], record["dmrs"])), None)
        if start is None:
            result.append((record, 0))
            continue
        until = events[start + 1][0] if start + 1 < len(events) else None
        made = [w for w in trace.writes if w[0] > events[start][0] and (until is None or w[0] < until)]
        result.append((record, len(made)))
    return result


def irq_plusargs(plant, folder, work, plusargs, case):
    """The model's irq.txt for the testbench, from a planted copy of the vectors for an interrupt plant.

    A case with irq.cut has the testbench cut an IRQ_STATUS write at every SPI frame reset.
    """
    if plant in IRQ_PLANTS:
        planted = irq_plant(folder, work, plant)
        if planted is None:
            raise SystemExit(f"run_case: the case has nothing for --plant {plant} to change")
        folder = planted
        plusargs[:] = [f"+vectors={os.path.relpath(folder, ROOT)}" if p.startswith("+vectors=") else p
                       for p in plusargs]
    result = [f"+irq={os.path.relpath(os.path.join(folder, 'irq.txt'), ROOT)}"]
    cut = (case.get("irq") or {}).get("cut")
    return result + ([f"+irq_cut={int(cut)}"] if cut else [])


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="tests/cases/NAME.yaml")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--dut", choices=("design", "loopback"), default="design",
                        help="loopback replays the model's link encoding instead of the RTL")
    parser.add_argument("--plant", choices=("re", "latency", "latency_extended", "bound", "unknown", "reset",
                                            "placed_mode", "late_count", "bank", "bank_margin", "loss_valid", "loss_bound")
                        + TRACE_PLANTS + IRQ_PLANTS,
                        help="plant a wrong RE, a wrong latency, a tight latency bound, an unknown baseband group, "
                             "the second clock after a lock loss for the first access, one late schedule fewer "
                             "than the model counts, a late end of the link's bank reads or a high bank margin, "
                             "or a wrong expectation of one full-length check, and pass only if that check fails")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for the simulation")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra plusarg for the testbench, such as report_limit=200")
    parser.add_argument("--random-init", type=int, metavar="SEED",
                        help="start every register that has no initial value at a value drawn from SEED "
                             "(Verilator only), so that a check which reads a register before it is loaded fires")
    parser.add_argument("--rtl-list", default=os.path.join(ROOT, "flow", "rtl_files.f"),
                        help="file list of the design, flow/rtl_files.f unless given")
    args = parser.parse_args(argv)
    if args.random_init is not None and (args.simulator, args.dut) != ("verilator", "design"):
        parser.error("--random-init needs the design in Verilator, whose registers then start at random values")
    if args.plant == "unknown" and (args.dut, args.simulator) != ("loopback", "icarus"):
        parser.error("--plant unknown needs --dut loopback and --simulator icarus, the only four-state playback")
    if args.plant == "latency_extended" and args.dut != "loopback":
        parser.error("--plant latency_extended needs --dut loopback, which sends an extended symbol a clock late")
    if args.plant in TRACE_PLANTS + IRQ_PLANTS + ("bound", "reset", "placed_mode", "late_count", "bank",
                                                  "bank_margin") + tuple(LOSS_PLANTS) and args.dut != "design":
        parser.error(f"--plant {args.plant} needs the design")

    case_path = os.path.abspath(args.case)
    with open(case_path) as handle:
        case = yaml.safe_load(handle)
    name = os.path.splitext(os.path.basename(case_path))[0]
    full_length = case.get("full_length")
    settings = case.get("testbench", {})
    unknown = sorted(set(settings) - set(TESTBENCH_SETTINGS))
    if unknown:
        parser.error(f"testbench section: no setting {', '.join(unknown)}")
    if settings and args.dut != "design":
        parser.error("the testbench section needs the design")
    if args.plant == "placed_mode" and not any("cutoff" in c for c in case.get("mode_changes", [])):
        parser.error("--plant placed_mode needs a case with a placed mode write")
    if args.plant in TRACE_PLANTS and not full_length:
        parser.error(f"--plant {args.plant} needs a case with a full_length section")
    folder = vectors(case_path, name)
    with open(os.path.join(folder, "summary.json")) as handle:
        summary = json.load(handle)
    # A list that stops early would let everything after it pass unchecked.
    subframe, symbol, extended = last_listed(os.path.join(folder, "expect.txt"))
    final = (int(case.get("first_subframe", 0)) + int(case["subframes"]) - 1) % 10
    last_symbol = 11 if extended else 13
    before_end = last_before_end(case)
    if before_end is not None and (subframe, symbol) != before_end:
        print(f"run_case: expect.txt ends at subframe {subframe} symbol {symbol}, not at symbol {before_end[1]} of "
              f"subframe {before_end[0]}, the last body before the radio stops for good")
        print(f"run_case: {name} FAILS")
        return 1
    if before_end is None and (subframe, symbol) != (final, last_symbol):
        print(f"run_case: expect.txt ends at subframe {subframe} symbol {symbol}, not at symbol {last_symbol} of "
              f"the case's last subframe {final} ({'extended' if extended else 'normal'} CP)")
        print(f"run_case: {name} FAILS")
        return 1
    binary = build(args.simulator, args.dut, os.path.abspath(args.rtl_list))

    tag = name + ("" if args.dut == "design" else "_loopback") + (f"_plant_{args.plant}" if args.plant else "")
    if args.random_init is not None:
        tag += f"_random_{args.random_init}"
    runs = os.path.join(BUILD, "tb", "runs", args.simulator)
    os.makedirs(runs, exist_ok=True)
    log = os.path.join(runs, tag + ".log")
    plusargs = [f"+vectors={os.path.relpath(folder, ROOT)}", f"+symbols={summary['symbols']}"]

    if args.dut == "loopback":
        work = os.path.join(runs, tag)
        if os.path.exists(work):
            shutil.rmtree(work)
        command = [sys.executable, os.path.join(ROOT, "tb", "top", "loopback.py"), "prepare", case_path, folder, work]
        if args.plant:
            command += ["--plant", args.plant]
        if subprocess.call(command, cwd=ROOT, env=model_env()) != 0:
            raise SystemExit("run_case: loopback files could not be prepared")
        plusargs.append(f"+loopback={os.path.relpath(work, ROOT)}")
    else:
        status = summary["status"]
        late = status["late_schedules"]
        if args.plant == "late_count":
            if late == 0:
                parser.error("--plant late_count needs a case with a late schedule")
            late -= 1
        plusargs += [f"+commits_accepted={status['commits_accepted']}",
                     f"+commits_refused={status['commits_refused']}",
                     f"+framing_errors={status['framing_errors']}", f"+radio_losses={status['radio_losses']}",
                     f"+late_schedules={late}", f"+radio_lines={summary['radio_lines']}"]
    if args.dut == "design":
        plusargs += irq_plusargs(args.plant, folder, os.path.join(runs, tag), plusargs, case)
    if args.dut == "design" and args.plant == "re":
        target = plant_expect(os.path.join(folder, "expect.txt"), os.path.join(runs, tag))
        plusargs.append(f"+expect={os.path.relpath(target, ROOT)}")
    if args.dut == "design" and args.plant == "latency":
        plusargs.append("+slot_delay=10945")
    if args.dut == "design" and args.plant == "bound":
        plusargs.append(f"+latency_bound={BOUND_PLANT}")
    if args.dut == "design" and args.plant == "bank":
        plusargs += list(BANK_PLANT)
    if args.dut == "design" and args.plant == "bank_margin":
        plusargs += list(BANK_MARGIN_PLANT)
    if args.dut == "design" and args.plant in LOSS_PLANTS:
        plusargs += list(LOSS_PLANTS[args.plant])
    if args.dut == "design" and args.plant == "reset":
        if "lock_loss_ns" not in settings:
            parser.error("--plant reset needs a case with a lock loss")
        plusargs.append("+first_cycle=2")

    # The model reads the same hold from the case and writes the late flags
    # into expect.txt, so the testbench only has to hold the transfer.
    hold = case.get("hold_transfer")
    if hold is not None and args.dut == "design":
        if not full_length:
            raise SystemExit("run_case: hold_transfer needs a full_length section for its trace")
        plusargs += [f"+hold_subframe={int(hold['subframe'])}", f"+hold_dmrs={int(hold['dmrs'])}",
                     f"+hold_offset={int(hold['offset'])}"]

    # Placed loop resets are forced at their clock and measured again in the trace.
    placed = case.get("loop_resets", [])
    if placed and args.dut == "design":
        if not full_length:
            raise SystemExit("run_case: loop_resets needs a full_length section for its trace")
        for index, entry in enumerate(placed):
            plusargs.append(f"+loop_reset_{index}={PLACED_KINDS[entry['anchor']]},"
                            f"{(int(case.get('first_subframe', 0)) + int(entry['subframe'])) % 10},"
                            f"{int(entry['symbol'])},{int(entry['offset'])}")
    # Placed mode writes are forced at their clock and measured again in the trace.
    placed_modes = [c for c in case.get("mode_changes", []) if "cutoff" in c]
    if placed_modes and args.dut == "design":
        if not full_length:
            raise SystemExit("run_case: a placed mode write needs a full_length section for its trace")
        control = CONTROL_HOST_SCHEDULE if case.get("schedule", "host") == "host" else 0
        for index, entry in enumerate(placed_modes):
            # the plant places the write a clock late and leaves the expected offset as it was
            offset = int(entry["offset"]) + (1 if args.plant == "placed_mode" and index == 0 else 0)
            value = control | (CONTROL_EXTENDED_CP if entry["extended"] else 0)
            plusargs.append(f"+mode_write_{index}="
                            f"{(int(case.get('first_subframe', 0)) + int(entry['cutoff'])) % 10},{offset},{value:x}")
    trace = None
    if args.dut == "design" and full_length:
        trace = os.path.join(runs, tag + ".trace")
        plusargs.append(f"+trace={os.path.relpath(trace, ROOT)}")

    plusargs += [f"+{key}={value}" for key, value in settings.items() if key not in LISTED_SETTINGS]
    if settings.get("first_write_control"):
        plusargs.append("+first_write_control")
    plusargs += [f"+reset_read_{index}={float(offset)}"
                 for index, offset in enumerate(settings.get("reset_reads_ns", []))]

    # STATUS reads with the radio stopped for good, and reset_n after them
    if ("stop_reads_ns" in settings or "stop_reset" in settings) and before_end is None:
        parser.error("stop_reads_ns and stop_reset need a stop to the end in the events")
    if "stop_reads_ns" in settings and "stop_status" not in settings:
        parser.error("stop_reads_ns needs stop_status, the STATUS that the reads expect")
    plusargs += [f"+stop_read_{index}={float(offset)}"
                 for index, offset in enumerate(settings.get("stop_reads_ns", []))]
    if "stop_status" in settings:
        plusargs.append(f"+stop_status={int(settings['stop_status']) & 0xFFFFFFFF:08x}")
    if settings.get("stop_reset"):
        plusargs.append("+stop_reset")
    plusargs += ["+" + p.lstrip("+") for p in args.plusarg]
    if args.random_init is not None:
        # the build takes --x-initial unique, whose values these draw
        plusargs += ["+random_init", "+verilator+rand+reset+2", f"+verilator+seed+{args.random_init}"]
    command = ([binary] if args.simulator == "verilator" else ["vvp", "-n", binary]) + plusargs
    start = time.monotonic()
    try:
        code = run(command, log, args.timeout)
    except subprocess.TimeoutExpired:
        code = "timeout"
    seconds = time.monotonic() - start
    with open(log) as handle:
        text = handle.read()
    passed = code == 0 and "\nPASS dfc_top_tb" in "\n" + text

    # A ROM image that fails to load is only a warning to the simulators.
    warnings = [line for line in text.splitlines()
                if line.startswith("%Warning") or ("readmem" in line.lower() and "warning" in line.lower())]
    if warnings:
        print("\n".join(warnings[:5]))
        print(f"run_case: {len(warnings)} simulator warnings at run time")
        passed = False

    # Icarus carries on after a design check's $error, and so does Verilator
    # past +verilator+error+limit, so a check that fired fails the run here.
    fired = [line for line in text.splitlines()
             if ("%Error" in line and not line.endswith("Verilog $stop")) or line.startswith("ERROR: ")]
    if fired:
        print("\n".join(fired[:5]))
        print(f"run_case: {len(fired)} lines from design checks or the simulator's errors")
        passed = False

    # a known miss of the design is the expected outcome of its case
    expected, shown = known_miss(case, text, code) if args.dut == "design" and not args.plant else (None, [])
    for line in shown:
        print(f"known miss: {line}")
    if expected and not warnings and not fired:
        print(f"run_case: {name} fails on its known miss {case['known_miss']} alone, as expected on this design")
        passed = True
    elif expected is not None and passed:
        print(f"run_case: {name} is marked with the known miss {case['known_miss']}, which this design no longer "
              "shows, so the mark must go")
        passed = False

    # a loss placed on a clock, which a change of the receiver's timing can move
    if "loss_placed" in case and args.dut == "design":
        offset, line = loss_placement(case, text)
        print(f"placed loss: {offset if offset is not None else 'no'} clocks from the symbol event, placed at "
              f"{int(case['loss_placed']['offset'])}")
        if offset != int(case["loss_placed"]["offset"]):
            print(f"ERROR placed loss: {line}")
            passed = False

    if args.dut == "loopback" and not args.plant and passed:
        passed = subprocess.call([sys.executable, os.path.join(ROOT, "tb", "top", "loopback.py"), "check-radio",
                                  folder, work], cwd=ROOT, env=model_env()) == 0

    # full-length checks on the trace, each one a reason to fail
    trace_failed = []
    if trace is not None:
        if not passed or not os.path.exists(trace):
            print("run_case: full-length checks not run, the testbench failed or left no trace")
            trace_failed.append("all")
        else:
            # A short case may name the checks that its length allows, and the
            # others are reported as not run.
            selected = full_length.get("checks", TRACE_PLANTS)
            unknown = [check for check in selected if check not in TRACE_PLANTS]
            if unknown:
                raise SystemExit(f"run_case: no full-length check called {', '.join(unknown)}")
            for check, figures, failures in trace_checks.run(trace, folder, full_length, args.plant):
                if check not in selected:
                    print(f"{check}: not run, the case leaves it out")
                    continue
                for line in figures:
                    print(f"{check}: {line}")
                for line in failures[:8]:
                    print(f"ERROR {check}: {line}")
                if len(failures) > 8:
                    print(f"ERROR {check}: {len(failures) - 8} more")
                if failures:
                    trace_failed.append(check)
            # A case that is about a cut round must show one, with some of its
            # writes made and some not.
            wanted_cuts = full_length.get("cut_rounds")
            if wanted_cuts is not None:
                cuts = cut_rounds(trace, folder)
                for record, made in cuts:
                    print(f"cut: DMRS symbol {record['dmrs']} of subframe index {record['index']} made {made} of "
                          f"{len(record['writes'])} writes before the loop reset")
                if len(cuts) != int(wanted_cuts) or any(not 0 < made < len(r["writes"]) for r, made in cuts):
                    print(f"ERROR cut: {int(wanted_cuts)} rounds cut part way expected")
                    trace_failed.append("cut")
            if hold is not None:
                offset, found = hold_placement(trace, hold)
                print(f"hold: {found}, {offset if offset is not None else 'no'} clocks past the deadline, "
                      f"placed at {int(hold['offset'])}")
                if offset != int(hold["offset"]):
                    trace_failed.append("hold")
            if placed_modes:
                control = CONTROL_HOST_SCHEDULE if case.get("schedule", "host") == "host" else 0
                for entry, offset, found in placed_mode_writes(trace, placed_modes,
                                                               int(case.get("first_subframe", 0)), control):
                    print(f"placed mode: {found}, {offset if offset is not None else 'no'} clocks from the cutoff, "
                          f"placed at {int(entry['offset'])}")
                    if offset != int(entry["offset"]):
                        print(f"ERROR placed mode: {found}, not at its offset")
                        if "placed_mode" not in trace_failed:
                            trace_failed.append("placed_mode")
            if placed:
                results, requests = placed_resets(trace, placed, int(case.get("first_subframe", 0)))
                for entry, offset, found in results:
                    print(f"placed: {found}, {offset if offset is not None else 'no'} clocks from the anchor, "
                          f"placed at {int(entry['offset'])}")
                missed = [found for entry, offset, found in results if offset != int(entry["offset"])]
                for found in missed:
                    print(f"ERROR placed: {found}, not at its offset")
                if requests != len(placed):
                    print(f"ERROR placed: {requests} loop reset requests in the trace for {len(placed)} placed")
                if missed or requests != len(placed):
                    trace_failed.append("placed")
            print(f"full-length checks: {', '.join(trace_failed) + ' FAIL' if trace_failed else 'all pass'}")

    summary_lines = [line for line in text.splitlines()
                     if line.startswith(("ERROR", "symbols:", "errors:", "port latency", "internal latency",
                                         "link_start", "PASS", "FAIL", "radio:", "spi:", "status:", "reset:",
                                         "unknown levels", "bank use", "loss", "irq:"))]
    print("\n".join(summary_lines[:40]))
    build_name = os.path.relpath(binary, os.path.join(BUILD, "tb")).split(os.sep)[1]
    print(f"run_case: {tag} on {args.simulator} build {build_name}, exit {code}, {seconds:.0f} s, "
          f"log {os.path.relpath(log, ROOT)}")

    if args.plant in TRACE_PLANTS + ("placed_mode",):
        caught = passed and trace_failed == [args.plant]
        if not caught:
            print(f"run_case: the planted {args.plant} expectation should fail that check alone, on a run that "
                  f"otherwise passes")
        print(f"run_case: planted {args.plant} fault {'caught' if caught else 'NOT caught'}")
        return 0 if caught else 1
    if args.plant:
        wanted = PLANT_MESSAGES[(args.dut, args.plant)]
        reported = [line for line in text.splitlines() if line.startswith("ERROR")]
        match = all if args.plant == "re" else any
        unexplained = [line for line in reported
                       if not match(m in line for m in wanted) and not any(m in line for m in UNEXPLAINED_OK)]
        for line in unexplained[:5]:
            print(f"run_case: not explained by the planted fault: {line}")
        counts = re.search(r"^errors: (\d+) header words, (\d+) REs, (\d+) in all", text, re.M)
        header_errors, re_errors = (int(counts.group(1)), int(counts.group(2))) if counts else (-1, -1)
        wanted_re_errors = 1 if args.plant in ("re", "unknown") else 0
        counted = header_errors == 0 and re_errors == wanted_re_errors
        if not counted:
            print(f"run_case: the planted fault should give no header errors and {wanted_re_errors} RE errors")
        caught = not passed and bool(reported) and not unexplained and counted
        if args.plant == "unknown" and not any("unknown" in line for line in reported):
            print("run_case: the unknown-level check did not report the planted group")
            caught = False
        print(f"run_case: planted {args.plant} fault {'caught' if caught else 'NOT caught'}")
        return 0 if caught else 1
    passed = passed and not trace_failed
    shown = f", its known miss {case['known_miss']} shown" if passed and expected else ""
    print(f"run_case: {tag} {'passes' if passed else 'FAILS'}{shown}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

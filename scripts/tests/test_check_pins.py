"""check_pins.py on the committed plan and on broken copies of it."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/check_pins.py"
LPF = ROOT / "constraints/dfc_top.lpf"
INTERFACE = ROOT / "doc/interface.rst"

TOP = """module dfc_top #(parameter int SEED = 1) (
    input  logic       radio_clk,
    input  logic [3:0] radio_data,
    input  logic       radio_frame,
    output logic       bb_clk,
    output logic [2:0] bb_data,
    output logic       bb_frame,
    input  logic       ref_clk,
    input  logic       reset_n,
    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq_n
);
endmodule
"""


def run(lpf=LPF, top=None, interface=INTERFACE, extra=()):
    command = [sys.executable, str(SCRIPT), "--lpf", str(lpf), "--interface", str(interface),
               "--top", str(top if top is not None else ROOT / "rtl/dfc_top.sv"), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, old, new, count=1):
    text = LPF.read_text()
    assert text.count(old) >= 1, old
    path = tmp_path / "dfc_top.lpf"
    path.write_text(text.replace(old, new, count))
    return path


def test_plan_passes():
    code, output = run()
    assert code == 0, output
    assert "check_pins: pass" in output


def test_plan_passes_with_rtl_port_list(tmp_path):
    top = tmp_path / "dfc_top.sv"
    top.write_text(TOP)
    code, output = run(top=top)
    assert code == 0, output
    assert str(top) in output


def test_wrong_bank_fails(tmp_path):
    lpf = edited(tmp_path, 'LOCATE COMP "radio_data[2]" SITE "A3";', 'LOCATE COMP "radio_data[2]" SITE "K2";')
    code, output = run(lpf)
    assert code == 1
    assert re.search(r"radio_data\[2\]: pin K2 is in bank 6", output), output


def test_complement_pin_fails(tmp_path):
    lpf = edited(tmp_path, 'LOCATE COMP "radio_data[1]" SITE "C4";', 'LOCATE COMP "radio_data[1]" SITE "B4";')
    code, output = run(lpf)
    assert code == 1
    assert "radio_data[1]: LVDS on pin B4 (PIO B), not the true pin of a pair" in output


def test_output_on_cd_pair_fails(tmp_path):
    lpf = edited(tmp_path, 'LOCATE COMP "bb_data[0]" SITE "D18";', 'LOCATE COMP "bb_data[0]" SITE "E18";')
    code, output = run(lpf)
    assert code == 1
    assert "bb_data[0]: LVDS output on pin E18 (PIO C)" in output


def test_radio_clock_off_pll_pin_fails(tmp_path):
    lpf = edited(tmp_path, 'LOCATE COMP "radio_clk" SITE "A4";', 'LOCATE COMP "radio_clk" SITE "E5";')
    code, output = run(lpf)
    assert code == 1
    assert "radio_clk: pin E5 is not the ULC_GPLL0T_IN pin" in output


def test_flash_pin_fails(tmp_path):
    lpf = edited(tmp_path, 'LOCATE COMP "spi_mosi" SITE "V1";', 'LOCATE COMP "spi_mosi" SITE "W2";')
    code, output = run(lpf)
    assert code == 1
    assert "belongs to the configuration flash" in output


def test_pin_used_twice_fails(tmp_path):
    lpf = edited(tmp_path, 'LOCATE COMP "irq_n" SITE "R3";', 'LOCATE COMP "irq_n" SITE "U2";')
    code, output = run(lpf)
    assert code == 1
    assert "irq_n: pin U2 already used by spi_cs_n" in output or "spi_cs_n: pin U2 already used by irq_n" in output


def test_complement_of_lvds_pair_is_used(tmp_path):
    lpf = edited(tmp_path, 'LOCATE COMP "radio_frame" SITE "F4";', 'LOCATE COMP "radio_frame" SITE "A5";')
    code, output = run(lpf)
    assert code == 1
    assert "pin A5 already used by" in output


def test_missing_pin_and_type_fail(tmp_path):
    text = LPF.read_text()
    text = text.replace('LOCATE COMP "bb_frame" SITE "C20";\n', "")
    text = text.replace('IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;\n', "")
    lpf = tmp_path / "dfc_top.lpf"
    lpf.write_text(text)
    code, output = run(lpf)
    assert code == 1
    assert "bb_frame: no pin" in output
    assert "reset_n: no IO_TYPE" in output


def test_missing_termination_fails(tmp_path):
    lpf = edited(tmp_path, 'IOBUF PORT "radio_frame" IO_TYPE=LVDS DIFFRESISTOR=100;', 'IOBUF PORT "radio_frame" IO_TYPE=LVDS;')
    code, output = run(lpf)
    assert code == 1
    assert "radio_frame: LVDS input without DIFFRESISTOR=100" in output


def test_wrong_frequency_fails(tmp_path):
    lpf = edited(tmp_path, 'FREQUENCY PORT "ref_clk" 30.72 MHz;', 'FREQUENCY PORT "ref_clk" 3.072 MHz;')
    code, output = run(lpf)
    assert code == 1
    assert "ref_clk: FREQUENCY 3.072 MHz" in output


def test_unparsed_line_fails(tmp_path):
    lpf = edited(tmp_path, 'FREQUENCY PORT "spi_sck" 25 MHz;', 'FREQUENCY PORT "spi_sck" 25 MHz;\nBLOCK RESETPATHS;')
    code, output = run(lpf)
    assert code == 1
    assert "unparsed LPF statement 'BLOCK RESETPATHS'" in output


def test_missing_lpf_fails(tmp_path):
    code, output = run(tmp_path / "absent.lpf")
    assert code == 1
    assert "missing" in output


def test_missing_port_list_fails(tmp_path):
    code, output = run(top=tmp_path / "absent.sv", interface=tmp_path / "absent.rst")
    assert code == 1
    assert "both missing" in output


def test_port_without_plan_fails(tmp_path):
    top = tmp_path / "dfc_top.sv"
    top.write_text(TOP.replace("output logic       irq_n", "output logic       irq_n,\n    output logic       led"))
    code, output = run(top=top)
    assert code == 1
    assert "led: not in the pin and bank plan" in output

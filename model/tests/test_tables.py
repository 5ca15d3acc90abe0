import os
import subprocess
import sys

import numpy as np

from dfcmodel.fixed.tables import quarter_sine, twiddles

GENERATOR = os.path.join(os.path.dirname(__file__), "..", "gen_tables.py")


def values(path):
    with open(path) as handle:
        raw = [int(line, 16) for line in handle if not line.startswith("//")]
    return raw


def test_generated_files_are_current():
    assert subprocess.run([sys.executable, GENERATOR, "--check"]).returncode == 0


def test_images_decode_to_tables(tmp_path):
    assert subprocess.run([sys.executable, GENERATOR, "--output", str(tmp_path)]).returncode == 0
    sine = values(tmp_path / "nco_sine.hex")
    assert sine == list(quarter_sine())
    packed = np.array(values(tmp_path / "fft_twiddle.hex"))
    real, imag = packed >> 18, packed & 0x3FFFF
    real = np.where(real >= 1 << 17, real - (1 << 18), real)
    imag = np.where(imag >= 1 << 17, imag - (1 << 18), imag)
    assert np.array_equal(real, twiddles()[0]) and np.array_equal(imag, twiddles()[1])

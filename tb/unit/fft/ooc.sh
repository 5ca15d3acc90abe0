#!/bin/sh
# Out-of-context synthesis and place and route of fft_unit at 163 MHz, run from the repository root
set -e

TABLES=${TABLES:-rtl/gen}
OUT=${OUT:-build/fft/ooc}
SEED=${SEED:-1}
mkdir -p "$OUT"

# the cell library is read with the design to keep the MULT18X18D and DP16KD parameters
CELLS=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$OUT/yosys.log" -p "
    read_slang -D SYNTHESIS -G TWIDDLE_DIR=\"$TABLES\" --top fft_unit \
        rtl/fft_unit.sv rtl/fft_butterfly.sv rtl/fft_twiddle.sv rtl/fft_bin_buffer.sv \
        rtl/dsp_multiply.sv rtl/block_ram.sv flow/dp16kd_cell.v $CELLS
    synth_ecp5 -nowidelut -top fft_unit -json $OUT/fft_unit.json
    tee -o $OUT/utilisation.txt stat -width"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --json "$OUT/fft_unit.json" --pre-pack tb/unit/fft/ooc_clock.py --seed "$SEED" \
    --report "$OUT/report.json" --detailed-timing-report --log "$OUT/nextpnr.log"

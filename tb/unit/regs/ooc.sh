#!/bin/sh
# Out-of-context synthesis and place and route of regs, run from the repository root
set -e

SEED=${SEED:-1}
OUT=${OUT:-build/regs/ooc}
mkdir -p "$OUT"

yosys -q -l "$OUT/yosys.log" -p "
    read_slang -D SYNTHESIS --top regs \
        rtl/regs.sv rtl/spi_slave.sv rtl/alloc_tag.sv rtl/alloc_table.sv rtl/regs_counter.sv \
        rtl/toggle_sync.sv rtl/sync_level.sv
    synth_ecp5 -nowidelut -top regs -json $OUT/regs.json
    tee -o $OUT/utilisation.txt stat -width"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --json "$OUT/regs.json" --pre-pack tb/unit/regs/ooc_clocks.py --seed "$SEED" \
    --report "$OUT/report_seed$SEED.json" --log "$OUT/nextpnr_seed$SEED.log" -q

grep -E "Max frequency|Total LUT4s|Total DFFs" "$OUT/nextpnr_seed$SEED.log"

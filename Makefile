# catawba-dfc: build, test and release targets

BUILD   ?= build
PYTHON  ?= python3
SEEDS   ?= 1 2 3 4
export PYTHONPATH := $(CURDIR)/model

TOP     := dfc_top
RTL     := $(shell grep -v '^\s*#' flow/rtl_files.f)
MODELS  := $(wildcard tb/models/*.v)
LPF     := constraints/dfc_top.lpf
DEVICE  := --85k --package CABGA381 --speed 8

.PHONY: ci model-test pins lint unit sim full synth pack copies pnr pnr-current pnr-seeds cdc floorplan bitstream release clean vectors-extended

# test command of the README
ci:
	$(PYTHON) scripts/run_checks.py --jobs 8 --logs $(BUILD)/checks \
	    model-test "$(MAKE) --no-print-directory model-test" \
	    tables "$(PYTHON) model/gen_tables.py --check && $(PYTHON) -m dfcmodel.fixed.cleanup --check && $(PYTHON) -m dfcmodel.fixed.cleanup --check --output rtl/gen" \
	    pins "$(MAKE) --no-print-directory pins" \
	    docs "$(PYTHON) scripts/check_docs.py" \
	    unit-clocking "$(MAKE) --no-print-directory -C tb/unit/clocking models clocking cdc" \
	    unit-nco "$(MAKE) --no-print-directory -C tb/unit/nco check" \
	    unit-regs "$(MAKE) --no-print-directory -C tb/unit/regs" \
	    unit-link "$(MAKE) --no-print-directory -C tb/unit/link -j4 test faults" \
	    unit-fft "$(MAKE) --no-print-directory -C tb/unit/fft test selftest extended extended-selftest" \
	    unit-fft-plants "$(MAKE) --no-print-directory -C tb/unit/fft plants" \
	    unit-rx "$(MAKE) --no-print-directory -C tb/unit/rx -k -j4 --output-sync=target test selftest" \
	    unit-loop "$(MAKE) --no-print-directory -C tb/unit/loop test selftest" \
	    unit-cleanup "$(MAKE) --no-print-directory -C tb/unit/cleanup test selftest extended extended-selftest" \
	    unit-estimator "$(MAKE) --no-print-directory -C tb/unit/estimator" \
	    faults "$(PYTHON) scripts/faults.py check --workdir $(BUILD)/faults --jobs 4" \
	    top-short "$(MAKE) --no-print-directory -C tb/top -k -j4 short" \
	    top-selftest "$(MAKE) --no-print-directory -C tb/top -k selftest plants" \
	    top-random-init "$(MAKE) --no-print-directory -C tb/top -k -j4 random-init" \
	    lint "$(MAKE) --no-print-directory lint" \
	    synth-pack "$(MAKE) --no-print-directory pack copies"

model-test:
	cd model && $(PYTHON) -m pytest -q

pins:
	$(PYTHON) scripts/check_pins.py --lpf $(LPF) $(if $(wildcard rtl/$(TOP).sv),--top rtl/$(TOP).sv,--interface doc/interface.rst)
	$(PYTHON) -m pytest -q scripts/tests

# errors fail the lint, warnings are reported
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME --top-module $(TOP) $(RTL) $(MODELS) \
	    2> $(BUILD)/lint.log; status=$$?; grep -c '%Warning' $(BUILD)/lint.log | sed 's/^/warnings: /'; \
	    grep '%Error' $(BUILD)/lint.log; exit $$status

# synthesis of the whole design, redone when its inputs' content changes
synth:
	mkdir -p $(BUILD)/synth
	$(PYTHON) scripts/stage.py --stamp $(BUILD)/synth/stamp \
	    --inputs $(RTL) flow/synth.tcl flow/rtl_files.f flow/trellis_ff.v flow/dp16kd_cell.v 'rtl/gen/*.hex' \
	    --outputs $(BUILD)/synth/$(TOP).json \
	    --run "yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl"

pack: synth
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) \
	    --pack-only --log $(BUILD)/synth/pack.log

# full place and route, one folder per seed; seed 1 is the committed seed
SEED      ?= 1
PLACER    ?= static
FLOORPLAN ?= edges
PNR_DIR   ?= $(BUILD)/pnr/seed$(SEED)
PNR_OPTIONS ?=
PNR_OUTPUTS = $(PNR_DIR)/report.json $(PNR_DIR)/routed.json $(PNR_DIR)/routed.sdf $(PNR_DIR)/$(TOP).config
PNR_INPUTS  = $(BUILD)/synth/$(TOP).json $(LPF) flow/floorplan.py flow/regions.py flow/miso_placement.py

# nextpnr exits with an error when a clock misses, after writing its outputs,
# so the exit code is kept for the record and the report is judged by
# check_timing.py. A crashed, stopped or timed-out run writes no report, and
# the stage clears the old outputs first, so it never leaves an earlier
# report behind. A seed whose router has not finished after PNR_TIMEOUT
# seconds is stopped and counts as failed. Seed 2 of commit 0860dca routed
# in 2,684 s of Router1 beside two test runs, and the same seed was stopped
# at 5,400 s with 123 overused wires when it ran beside CI and coverage, so
# the limit leaves room for that load.
PNR_TIMEOUT ?= 7200
PNR_COMMAND = FLOORPLAN=$(FLOORPLAN) timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) \
        --pre-place flow/floorplan.py --placer $(PLACER) --seed $(SEED) $(PNR_OPTIONS) \
        --report $(PNR_DIR)/report.json --detailed-timing-report --write $(PNR_DIR)/routed.json \
        --sdf $(PNR_DIR)/routed.sdf --textcfg $(PNR_DIR)/$(TOP).config --log $(PNR_DIR)/nextpnr.log -q; \
        echo \$$? > $(PNR_DIR)/nextpnr.exit

pnr: synth
	mkdir -p $(PNR_DIR)
	$(PYTHON) scripts/stage.py --stamp $(PNR_DIR)/stamp --inputs $(PNR_INPUTS) \
	    --clear $(PNR_OUTPUTS) $(PNR_DIR)/nextpnr.exit --outputs $(PNR_OUTPUTS) --run "$(PNR_COMMAND)"
	status=0; \
	$(PYTHON) scripts/check_timing.py $(PNR_DIR)/report.json --summary $(PNR_DIR)/timing.txt || status=1; \
	$(PYTHON) scripts/check_paths.py $(PNR_DIR)/routed.sdf --summary $(PNR_DIR)/paths.txt || status=1; \
	exit $$status

# fails unless the seed's report was made from the current netlist, constraints and command
pnr-current:
	$(PYTHON) scripts/stage.py --check --stamp $(PNR_DIR)/stamp --inputs $(PNR_INPUTS) \
	    --outputs $(PNR_OUTPUTS) --run "$(PNR_COMMAND)"

pnr-seeds: synth
	$(MAKE) -j4 pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4

pnr-seed-%:
	-$(MAKE) --no-print-directory pnr SEED=$*

# every per-region register copy kept apart, with its loads in its own unit
copies: synth
	$(PYTHON) scripts/check_copies.py $(BUILD)/synth/$(TOP).json --report $(BUILD)/synth/copies.txt

cdc: synth
	$(PYTHON) scripts/check_cdc.py $(BUILD)/synth/$(TOP).json --report $(BUILD)/synth/crossings.txt

floorplan:
	$(PYTHON) scripts/placement_png.py $(BUILD)/pnr/seed1/routed.json runs/pnr/placement.png \
	    --floorplan $(FLOORPLAN) --title "dfc_top on LFE5U-85F-8, seed 1, floorplan $(FLOORPLAN)"

bitstream:
	ecppack --compress $(BUILD)/pnr/seed1/$(TOP).config $(BUILD)/pnr/seed1/$(TOP).bit

# full-length cases at the pins, outside CI
full:
	$(MAKE) --no-print-directory -C tb/top -j6 full

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/sim

# the unit testbenches' vectors in extended CP, in their own formats (doc/model.rst, section Vector files)
EXTENDED_VECTORS := $(BUILD)/vectors_extended
vectors-extended:
	$(PYTHON) -m dfcmodel.unit_vectors nco --extended --out $(EXTENDED_VECTORS)/nco
	for case in realistic tones wrap short; do \
	    $(PYTHON) -m dfcmodel.unit_vectors fft --extended --case $$case --out $(EXTENDED_VECTORS)/fft/$$case || exit 1; done
	for unit in 0 1 2; do \
	    $(PYTHON) -m dfcmodel.unit_vectors estimator --extended --unit $$unit --out $(EXTENDED_VECTORS)/estimator/unit$$unit || exit 1; done
	$(PYTHON) -m dfcmodel.unit_vectors cleanup --extended --out $(EXTENDED_VECTORS)/cleanup
	$(PYTHON) -m dfcmodel.unit_vectors loop --extended --out $(EXTENDED_VECTORS)/loop
	for case in cadence loss relock reset return_before return_at return_after; do \
	    $(PYTHON) -m dfcmodel.unit_vectors link --extended $$case $(EXTENDED_VECTORS)/link/$$case > /dev/null || exit 1; done

include flow/release.mk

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

.PHONY: ci model-test pins lint unit sim synth pack pnr release clean

# test command of the README
ci:
	$(PYTHON) scripts/run_checks.py --jobs 8 --logs $(BUILD)/checks \
	    model-test "$(MAKE) --no-print-directory model-test" \
	    tables "$(PYTHON) model/gen_tables.py --check" \
	    pins "$(MAKE) --no-print-directory pins" \
	    unit-clocking "$(MAKE) --no-print-directory -C tb/unit/clocking models clocking cdc" \
	    unit-nco "$(MAKE) --no-print-directory -C tb/unit/nco test selftest" \
	    unit-regs "$(MAKE) --no-print-directory -C tb/unit/regs" \
	    unit-link "$(MAKE) --no-print-directory -C tb/unit/link"

model-test:
	cd model && $(PYTHON) -m pytest -q

pins:
	$(PYTHON) scripts/check_pins.py --lpf $(LPF) $(if $(wildcard rtl/$(TOP).sv),--top rtl/$(TOP).sv,--interface doc/interface.rst)
	$(PYTHON) -m pytest -q scripts/tests

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module $(TOP) $(RTL) $(MODELS)

# synthesis of the whole design, redone when its inputs' content changes
synth:
	mkdir -p $(BUILD)/synth
	$(PYTHON) scripts/stage.py --stamp $(BUILD)/synth/stamp \
	    --inputs $(RTL) flow/synth.tcl flow/rtl_files.f 'rtl/gen/*.hex' \
	    --outputs $(BUILD)/synth/$(TOP).json \
	    "yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl"

pack: synth
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) \
	    --pack-only --log $(BUILD)/synth/pack.log

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/sim

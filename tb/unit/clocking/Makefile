# Clocking, reset and primitive model testbenches, in Icarus and Verilator

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/pins/clocking
MODELS := $(wildcard $(ROOT)/tb/models/*.v)
RTL := $(addprefix $(ROOT)/rtl/,dfc_clocking.sv reset_sync.sv sync_level.sv)
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 0

.PHONY: all models clocking cdc faults pnr pll-sites clean

all: models clocking cdc faults pnr

models: $(BUILD)/models_icarus.log $(BUILD)/models_verilator.log

$(BUILD)/models_icarus.log: models_tb.sv $(MODELS)
	mkdir -p $(BUILD)
	iverilog -g2012 -s models_tb -o $(BUILD)/models_tb.vvp models_tb.sv $(MODELS)
	vvp -n $(BUILD)/models_tb.vvp > $@.tmp || (cat $@.tmp; false)
	grep -q '^PASS models_tb' $@.tmp
	mv $@.tmp $@

$(BUILD)/models_verilator.log: models_tb.sv $(MODELS)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj_models --top-module models_tb -o models_tb models_tb.sv $(MODELS)
	$(BUILD)/obj_models/models_tb > $@.tmp || (cat $@.tmp; false)
	grep -q '^PASS models_tb' $@.tmp
	mv $@.tmp $@

clocking: $(BUILD)/clocking_icarus.log $(BUILD)/clocking_verilator.log

$(BUILD)/clocking_icarus.log: clocking_tb.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	iverilog -g2012 -s clocking_tb -o $(BUILD)/clocking_tb.vvp clocking_tb.sv $(RTL) $(MODELS)
	vvp -n $(BUILD)/clocking_tb.vvp > $@.tmp || (cat $@.tmp; false)
	grep -q '^PASS clocking_tb' $@.tmp
	mv $@.tmp $@

$(BUILD)/clocking_verilator.log: clocking_tb.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj_clocking --top-module clocking_tb -o clocking_tb clocking_tb.sv $(RTL) $(MODELS)
	$(BUILD)/obj_clocking/clocking_tb > $@.tmp || (cat $@.tmp; false)
	grep -q '^PASS clocking_tb' $@.tmp
	mv $@.tmp $@

CDC := $(addprefix $(ROOT)/rtl/,cdc_toggle_send.sv toggle_sync.sv sync_level.sv)

cdc: $(BUILD)/cdc_icarus.log $(BUILD)/cdc_verilator.log

$(BUILD)/cdc_icarus.log: cdc_tb.sv $(CDC)
	mkdir -p $(BUILD)
	iverilog -g2012 -s cdc_tb -o $(BUILD)/cdc_tb.vvp cdc_tb.sv $(CDC)
	vvp -n $(BUILD)/cdc_tb.vvp > $@.tmp || (cat $@.tmp; false)
	grep -q '^PASS cdc_tb' $@.tmp
	mv $@.tmp $@

$(BUILD)/cdc_verilator.log: cdc_tb.sv $(CDC)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj_cdc --top-module cdc_tb -o cdc_tb cdc_tb.sv $(CDC)
	$(BUILD)/obj_cdc/cdc_tb > $@.tmp || (cat $@.tmp; false)
	grep -q '^PASS cdc_tb' $@.tmp
	mv $@.tmp $@

# Pin test design through synthesis and place and route on the committed constraints
PNR := $(ROOT)/build/pins/pnr
CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
DEVICE := --85k --package CABGA381 --speed 8

pnr: $(PNR)/check.log

$(PNR)/pins_top.json: pins_top.sv $(RTL)
	mkdir -p $(PNR)
	yosys -q -l $(PNR)/yosys.log -p "read_slang $(CELLS) $(RTL) pins_top.sv --top pins_top; synth_ecp5 -top pins_top -json $@"

$(PNR)/check.log: $(PNR)/pins_top.json $(ROOT)/constraints/dfc_top.lpf check_pnr.py
	nextpnr-ecp5 $(DEVICE) --seed 1 --json $< --lpf $(ROOT)/constraints/dfc_top.lpf \
	    --write $(PNR)/pins_routed.json --textcfg $(PNR)/pins_top.config --log $(PNR)/nextpnr.log > /dev/null
	python3 check_pnr.py $(PNR)/nextpnr.log $(PNR)/pins_routed.json $(PNR)/pins_top.config > $@.tmp || (cat $@.tmp; false)
	mv $@.tmp $@

# Length of the reference's fabric route to the local PLL at LRC and at URC
pll-sites: $(PNR)/check.log pins_top.sv $(RTL)
	mkdir -p $(PNR)/urc
	sed 's#X124/Y94/EHXPLL_LR#X125/Y4/EHXPLL_UR#' $(ROOT)/rtl/dfc_clocking.sv > $(PNR)/urc/dfc_clocking.sv
	yosys -q -p "read_slang $(CELLS) $(PNR)/urc/dfc_clocking.sv $(filter-out %/dfc_clocking.sv,$(RTL)) \
	    pins_top.sv --top pins_top; synth_ecp5 -top pins_top -json $(PNR)/urc/pins_top.json"
	nextpnr-ecp5 $(DEVICE) --seed 1 --json $(PNR)/urc/pins_top.json --lpf $(ROOT)/constraints/dfc_top.lpf \
	    --write $(PNR)/urc/routed.json --log $(PNR)/urc/nextpnr.log > /dev/null
	python3 check_pnr.py --reference-route $(PNR)/pins_routed.json
	python3 check_pnr.py --reference-route $(PNR)/urc/routed.json

# Each check must fail on a planted fault: an IDDRX2F whose ALIGNWD slips two
# bits, swapped lock inputs of the start-up sequencers, a toggle receiver that
# clears its last-seen state in reset, a local PLL whose VCO would run at
# 1,228.8 MHz, and an LVDS input without termination.
faults: $(BUILD)/fault_slip.log $(BUILD)/fault_lock.log $(BUILD)/fault_replay.log \
        $(BUILD)/fault_vco.log $(BUILD)/fault_termination.log

$(BUILD)/fault_slip.log: models_tb.sv $(MODELS)
	mkdir -p $(BUILD)/fault_slip
	sed "s/slip <= slip + 2'd1;/slip <= slip + 2'd2;/" $(ROOT)/tb/models/IDDRX2F.v > $(BUILD)/fault_slip/IDDRX2F.v
	! cmp -s $(ROOT)/tb/models/IDDRX2F.v $(BUILD)/fault_slip/IDDRX2F.v
	iverilog -g2012 -s models_tb -o $(BUILD)/fault_slip/models_tb.vvp models_tb.sv \
	    $(filter-out %/IDDRX2F.v,$(MODELS)) $(BUILD)/fault_slip/IDDRX2F.v
	! vvp -n $(BUILD)/fault_slip/models_tb.vvp > $@.tmp
	grep -q 'each ALIGNWD pulse slips one bit' $@.tmp
	mv $@.tmp $@

$(BUILD)/fault_lock.log: clocking_tb.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)/fault_lock
	sed 's/.level ({local_pll_lock, radio_pll_lock})/.level ({radio_pll_lock, local_pll_lock})/' \
	    $(ROOT)/rtl/dfc_clocking.sv > $(BUILD)/fault_lock/dfc_clocking.sv
	! cmp -s $(ROOT)/rtl/dfc_clocking.sv $(BUILD)/fault_lock/dfc_clocking.sv
	iverilog -g2012 -s clocking_tb -o $(BUILD)/fault_lock/clocking_tb.vvp clocking_tb.sv \
	    $(BUILD)/fault_lock/dfc_clocking.sv $(filter-out %/dfc_clocking.sv,$(RTL)) $(MODELS)
	! vvp -n $(BUILD)/fault_lock/clocking_tb.vvp > $@.tmp
	grep -q -E 'FAIL|time-out' $@.tmp
	mv $@.tmp $@

$(BUILD)/fault_replay.log: cdc_tb.sv $(CDC)
	mkdir -p $(BUILD)/fault_replay
	sed 's/seen_flop <= synced;/seen_flop <= rst ? 1'"'"'b0 : synced;/' $(ROOT)/rtl/toggle_sync.sv > $(BUILD)/fault_replay/toggle_sync.sv
	! cmp -s $(ROOT)/rtl/toggle_sync.sv $(BUILD)/fault_replay/toggle_sync.sv
	iverilog -g2012 -s cdc_tb -o $(BUILD)/fault_replay/cdc_tb.vvp cdc_tb.sv \
	    $(BUILD)/fault_replay/toggle_sync.sv $(filter-out %/toggle_sync.sv,$(CDC))
	! vvp -n $(BUILD)/fault_replay/cdc_tb.vvp > $@.tmp
	grep -q 'no transfer delivered twice' $@.tmp
	mv $@.tmp $@

$(BUILD)/fault_vco.log: $(RTL)
	mkdir -p $(BUILD)/fault_vco
	sed 's/localparam int LOCAL_CLKFB_DIV = 8;/localparam int LOCAL_CLKFB_DIV = 20;/' \
	    $(ROOT)/rtl/dfc_clocking.sv > $(BUILD)/fault_vco/dfc_clocking.sv
	! cmp -s $(ROOT)/rtl/dfc_clocking.sv $(BUILD)/fault_vco/dfc_clocking.sv
	! yosys -q -l $@.tmp -p "read_slang $(CELLS) $(BUILD)/fault_vco/dfc_clocking.sv \
	    $(filter-out %/dfc_clocking.sv,$(RTL)) --top dfc_clocking" > /dev/null 2>&1
	grep -q 'PLL VCO frequency outside 400 to 800 MHz' $@.tmp
	mv $@.tmp $@

$(BUILD)/fault_termination.log: $(PNR)/pins_top.json check_pnr.py
	mkdir -p $(BUILD)/fault_termination
	sed 's/IOBUF PORT "radio_frame" IO_TYPE=LVDS DIFFRESISTOR=100;/IOBUF PORT "radio_frame" IO_TYPE=LVDS;/' \
	    $(ROOT)/constraints/dfc_top.lpf > $(BUILD)/fault_termination/dfc_top.lpf
	! cmp -s $(ROOT)/constraints/dfc_top.lpf $(BUILD)/fault_termination/dfc_top.lpf
	nextpnr-ecp5 $(DEVICE) --seed 1 --json $< --lpf $(BUILD)/fault_termination/dfc_top.lpf \
	    --write $(BUILD)/fault_termination/routed.json --textcfg $(BUILD)/fault_termination/top.config \
	    --log $(BUILD)/fault_termination/nextpnr.log > /dev/null
	! python3 check_pnr.py $(BUILD)/fault_termination/nextpnr.log $(BUILD)/fault_termination/routed.json \
	    $(BUILD)/fault_termination/top.config > $@.tmp
	grep -q 'terminated LVDS inputs in the bitstream, expected 6' $@.tmp
	mv $@.tmp $@

clean:
	rm -rf $(BUILD) $(PNR)

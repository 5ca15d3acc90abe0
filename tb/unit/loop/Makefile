# Loop engine unit testbench and out-of-context place and route

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/loop
PYTHON ?= python3
SEED   ?= 1
export PYTHONPATH := $(ROOT)/model

RTL := $(ROOT)/rtl/loop_engine.sv $(ROOT)/rtl/loop_core.sv $(ROOT)/rtl/loop_multiply.sv \
       $(ROOT)/rtl/loop_divider.sv $(ROOT)/rtl/loop_cordic.sv $(ROOT)/rtl/loop_schedule_port.sv \
       $(ROOT)/rtl/toggle_sync.sv $(ROOT)/rtl/cdc_toggle_send.sv $(ROOT)/rtl/sync_level.sv
SIM       := $(BUILD)/obj/Vloop_tb
VECTORS   := $(BUILD)/vectors_seed$(SEED)
GENERATOR := make_vectors.py $(ROOT)/model/dfcmodel/fixed/loop.py $(ROOT)/model/dfcmodel/fixed/estimator.py

.PHONY: test test-normal test-change test-extended arith selftest lint ooc clean

test: arith test-normal test-change test-extended

test-normal: $(SIM) $(VECTORS)/stimulus.txt
	rm -f $(VECTORS)/trace.txt
	$(SIM) +vectors=$(VECTORS)
	$(PYTHON) check_trace.py $(VECTORS)

# changes of prefix mode each way and five users in extended CP
CHANGE := $(BUILD)/change_seed$(SEED)

test-change: $(SIM) $(CHANGE)/stimulus.txt
	rm -f $(CHANGE)/trace.txt
	$(SIM) +vectors=$(CHANGE)
	$(PYTHON) check_trace.py $(CHANGE)

$(CHANGE)/stimulus.txt: $(GENERATOR)
	$(PYTHON) make_vectors.py --seed $(SEED) --plan change --out $(CHANGE)

# the model's extended-CP run of this testbench's plan
EXTENDED := $(BUILD)/extended_seed$(SEED)

test-extended: $(SIM) $(EXTENDED)/stimulus.txt
	rm -f $(EXTENDED)/trace.txt
	$(SIM) +vectors=$(EXTENDED)
	$(PYTHON) check_trace.py $(EXTENDED)

$(EXTENDED)/stimulus.txt: $(GENERATOR) $(ROOT)/model/dfcmodel/unit_vectors/loop.py
	cd $(ROOT) && $(PYTHON) -m dfcmodel.unit_vectors loop --extended --seed $(SEED) --out $(EXTENDED)

# division with the timing slope correction, and CORDIC, on edge and random cases
ARITH_SIM := $(BUILD)/arith/Varith_tb

arith: $(ARITH_SIM)
	$(PYTHON) make_arith.py --seed $(SEED) --out $(BUILD)/arith_seed$(SEED)
	$(ARITH_SIM) +vectors=$(BUILD)/arith_seed$(SEED) | tee $(BUILD)/arith_seed$(SEED)/sim.log
	grep -q "^PASS" $(BUILD)/arith_seed$(SEED)/sim.log

$(ARITH_SIM): arith_tb.sv $(ROOT)/rtl/loop_divider.sv $(ROOT)/rtl/loop_cordic.sv $(ROOT)/rtl/loop_multiply.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT \
	    --top-module arith_tb --Mdir $(BUILD)/arith -j 2 arith_tb.sv $(ROOT)/rtl/loop_divider.sv \
	    $(ROOT)/rtl/loop_cordic.sv $(ROOT)/rtl/loop_multiply.sv

$(VECTORS)/stimulus.txt: $(GENERATOR)
	$(PYTHON) make_vectors.py --seed $(SEED) --out $(VECTORS)

$(SIM): loop_tb.sv $(RTL) $(ROOT)/rtl/reset_sync.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -Wall -Wno-fatal -Wno-PROCASSINIT \
	    --top-module loop_tb --Mdir $(BUILD)/obj -j 2 loop_tb.sv $(RTL) $(ROOT)/rtl/reset_sync.sv

# every planted error in the expected results must make the check fail
MUTATIONS := flip_entry flip_lock miss_late tight_budget flip_slope_reading keep_cut_entry \
             late_before_deadline late_at_deadline on_time_after_deadline old_entries_at_deadline \
             old_entries_after_deadline open_gate
# the same on the changes of prefix mode, with the extended late and placed rounds
CHANGE_MUTATIONS := change_entry seventh_entry plain_interval flip_lock miss_late late_before_deadline \
                    late_at_deadline on_time_after_deadline old_entries_after_deadline

selftest: $(SIM) $(ARITH_SIM) $(VECTORS)/stimulus.txt $(CHANGE)/stimulus.txt
	@for mutation in $(MUTATIONS); do \
	    mkdir -p $(BUILD)/bad_$$mutation; \
	    $(PYTHON) make_vectors.py --seed $(SEED) --mutation $$mutation --out $(BUILD)/bad_$$mutation || exit 1; \
	    cp $(VECTORS)/trace.txt $(BUILD)/bad_$$mutation/trace.txt || exit 1; \
	    if $(PYTHON) check_trace.py $(BUILD)/bad_$$mutation > $(BUILD)/bad_$$mutation/check.log 2>&1; then \
	        echo "selftest: $$mutation passed, the check missed it"; exit 1; \
	    fi; \
	    grep -m 2 "^FAIL" $(BUILD)/bad_$$mutation/check.log || { echo "selftest: $$mutation crashed the check"; exit 1; }; \
	    echo "selftest: $$mutation caught"; \
	done
	@for mutation in $(CHANGE_MUTATIONS); do \
	    out=$(BUILD)/bad_change_$$mutation; mkdir -p $$out; \
	    $(PYTHON) make_vectors.py --seed $(SEED) --plan change --mutation $$mutation --out $$out || exit 1; \
	    cp $(CHANGE)/trace.txt $$out/trace.txt || exit 1; \
	    if $(PYTHON) check_trace.py $$out > $$out/check.log 2>&1; then \
	        echo "selftest: $$mutation on the mode changes passed, the check missed it"; exit 1; \
	    fi; \
	    grep -m 2 "^FAIL" $$out/check.log || { echo "selftest: $$mutation crashed the check"; exit 1; }; \
	    echo "selftest: $$mutation on the mode changes caught"; \
	done
	@for mutation in flip_reading flip_angle; do \
	    $(PYTHON) make_arith.py --seed $(SEED) --mutation $$mutation --out $(BUILD)/bad_$$mutation || exit 1; \
	    $(ARITH_SIM) +vectors=$(BUILD)/bad_$$mutation > $(BUILD)/bad_$$mutation/sim.log 2>&1; \
	    if grep -q "^PASS" $(BUILD)/bad_$$mutation/sim.log; then \
	        echo "selftest: $$mutation passed, the testbench missed it"; exit 1; \
	    fi; \
	    grep -m 1 "^FAIL" $(BUILD)/bad_$$mutation/sim.log; \
	    echo "selftest: $$mutation caught"; \
	done

lint:
	verilator --lint-only -Wall --top-module loop_engine $(RTL)

# out-of-context place and route at 82 MHz loop_clk and 163 MHz local_clk
OOC_SEED ?= 1
OOC := $(BUILD)/ooc

ooc:
	mkdir -p $(OOC)
	cd $(ROOT) && yosys -q -l $(OOC)/yosys.log \
	    -p 'read_slang --top loop_engine $(RTL)' \
	    -p 'synth_ecp5 -nowidelut -top loop_engine' -p 'tee -o $(OOC)/utilisation.txt stat -width' \
	    -p 'write_json $(OOC)/loop_engine.json'
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --pre-pack ooc_clocks.py --seed $(OOC_SEED) --json $(OOC)/loop_engine.json \
	    --report $(OOC)/report_seed$(OOC_SEED).json --log $(OOC)/nextpnr_seed$(OOC_SEED).log -q
	grep -E "Max frequency|Total LUT4s|Total DFFs|DP16KD:|MULT18X18D:" $(OOC)/nextpnr_seed$(OOC_SEED).log
	grep -q "PASS at 82" $(OOC)/nextpnr_seed$(OOC_SEED).log && grep -q "PASS at 163" $(OOC)/nextpnr_seed$(OOC_SEED).log

clean:
	rm -rf $(BUILD)

# Cleanup unit testbench, out-of-context synthesis and place and route

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/cleanup2
PYTHON ?= python3
SEED   ?= 1
export PYTHONPATH := $(ROOT)/model
export OPENBLAS_NUM_THREADS := 1

RTL       := $(addprefix $(ROOT)/rtl/,cleanup_pkg.sv gen/nco_sine_init.sv dsp_multiply.sv block_ram.sv \
                 copy_register.sv cleanup_edges.sv cleanup_moments.sv cleanup_window.sv cleanup_unit.sv)
# the DP16KD that block_ram.sv instantiates
CELLS_MODEL := $(ROOT)/tb/models/DP16KD.v
TABLES    := $(addprefix $(ROOT)/rtl/gen/,cleanup_taps.hex cleanup_span.hex cleanup_core.hex nco_sine.hex)
SIM       := $(BUILD)/obj/Vcleanup_tb
VECTORS   := $(BUILD)/vectors_seed$(SEED)
GENERATOR := make_vectors.py $(ROOT)/model/dfcmodel/fixed/cleanup.py $(ROOT)/model/dfcmodel/fixed/fft.py $(TABLES)

.PHONY: test selftest selftest-address selftest-drain selftest-cut extended extended-selftest lint ooc clean

test: $(SIM) $(VECTORS)/symbols.txt
	cd $(ROOT) && $(SIM) +vectors=$(VECTORS)

$(VECTORS)/symbols.txt: $(GENERATOR)
	$(PYTHON) make_vectors.py --seed $(SEED) --out $(VECTORS)

# the tables are read from rtl/gen relative to the checkout, so the simulator runs from there
$(SIM): cleanup_tb.sv $(RTL) $(ROOT)/rtl/fft_bin_buffer.sv $(CELLS_MODEL)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL \
	    --top-module cleanup_tb --Mdir $(BUILD)/obj -j 2 \
	    $(RTL) $(ROOT)/rtl/fft_bin_buffer.sv $(CELLS_MODEL) cleanup_tb.sv

# every planted error in the expected bins must make the testbench fail
MUTATIONS := flip_word untracked_offset

selftest: $(SIM)
	@for mutation in $(MUTATIONS); do \
	    $(PYTHON) make_vectors.py --seed $(SEED) --mutation $$mutation --out $(BUILD)/bad_$$mutation || exit 1; \
	    if (cd $(ROOT) && $(SIM) +vectors=$(BUILD)/bad_$$mutation) > $(BUILD)/bad_$$mutation/sim.log 2>&1; then \
	        echo "selftest: $$mutation passed, the testbench missed it"; exit 1; \
	    fi; \
	    grep -m 3 "FAIL" $(BUILD)/bad_$$mutation/sim.log; \
	    echo "selftest: $$mutation caught"; \
	done
	@$(MAKE) --no-print-directory selftest-address
	@$(MAKE) --no-print-directory selftest-drain
	@$(MAKE) --no-print-directory selftest-cut

# The phase-1 span address one word off, in a copy of cleanup_window.sv,
# must stop the run with the window's span address check.
selftest-address: $(SIM) $(VECTORS)/symbols.txt
	@mkdir -p $(BUILD)/fault_address
	@sed 's/span_address_a <= span_address_a + 9.d192;/span_address_a <= span_address_a + 9'"'"'d193;/' \
	    $(ROOT)/rtl/cleanup_window.sv > $(BUILD)/fault_address/cleanup_window.sv
	@! cmp -s $(ROOT)/rtl/cleanup_window.sv $(BUILD)/fault_address/cleanup_window.sv || { \
	    echo "selftest: address, the fault was not planted"; exit 1; }
	@verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-lint -Wno-style \
	    --top-module cleanup_tb --Mdir $(BUILD)/fault_address/obj -j 2 \
	    $(filter-out %/cleanup_window.sv,$(RTL)) $(BUILD)/fault_address/cleanup_window.sv \
	    $(ROOT)/rtl/fft_bin_buffer.sv $(CELLS_MODEL) cleanup_tb.sv > $(BUILD)/fault_address/build.log 2>&1
	@if (cd $(ROOT) && $(SIM:$(BUILD)/obj/%=$(BUILD)/fault_address/obj/%) +vectors=$(VECTORS)) \
	        > $(BUILD)/fault_address/sim.log 2>&1; then \
	    echo "selftest: address passed, the span address check missed it"; exit 1; \
	fi; \
	grep -m 1 "cleanup_window: span address" $(BUILD)/fault_address/sim.log || { \
	    echo "selftest: address failed without the span address check"; tail -n 3 $(BUILD)/fault_address/sim.log; exit 1; }; \
	echo "selftest: address caught"

# The component step cut short by six clocks, in a copy of cleanup_window.sv,
# lets the span pass start with the last component stage in flight and must
# stop the run with the window's drain check.
selftest-drain: $(SIM) $(VECTORS)/symbols.txt
	@mkdir -p $(BUILD)/fault_drain
	@sed 's/count == 7.d63 + 7.d9/count == 7'"'"'d63 + 7'"'"'d3/' \
	    $(ROOT)/rtl/cleanup_window.sv > $(BUILD)/fault_drain/cleanup_window.sv
	@! cmp -s $(ROOT)/rtl/cleanup_window.sv $(BUILD)/fault_drain/cleanup_window.sv || { \
	    echo "selftest: drain, the fault was not planted"; exit 1; }
	@verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-lint -Wno-style \
	    --top-module cleanup_tb --Mdir $(BUILD)/fault_drain/obj -j 2 \
	    $(filter-out %/cleanup_window.sv,$(RTL)) $(BUILD)/fault_drain/cleanup_window.sv \
	    $(ROOT)/rtl/fft_bin_buffer.sv $(CELLS_MODEL) cleanup_tb.sv > $(BUILD)/fault_drain/build.log 2>&1
	@if (cd $(ROOT) && $(SIM:$(BUILD)/obj/%=$(BUILD)/fault_drain/obj/%) +vectors=$(VECTORS)) \
	        > $(BUILD)/fault_drain/sim.log 2>&1; then \
	    echo "selftest: drain passed, the drain check missed it"; exit 1; \
	fi; \
	grep -m 1 "cleanup_window: span pass with component stages" $(BUILD)/fault_drain/sim.log || { \
	    echo "selftest: drain failed without the drain check"; tail -n 3 $(BUILD)/fault_drain/sim.log; exit 1; }; \
	echo "selftest: drain caught"

# A cut symbol of one body sample clears a moment bank twice in four clocks
# with a tap bin from before the first clear still queued, which the moment
# store's generation check must stop.
selftest-cut: $(SIM)
	@$(PYTHON) make_vectors.py --seed $(SEED) --mutation short_cut --out $(BUILD)/bad_short_cut 2> /dev/null
	@if (cd $(ROOT) && $(SIM) +vectors=$(BUILD)/bad_short_cut) > $(BUILD)/bad_short_cut/sim.log 2>&1; then \
	    echo "selftest: short_cut passed, the generation check missed it"; exit 1; \
	fi; \
	grep -m 1 "cleanup_moments: bank" $(BUILD)/bad_short_cut/sim.log || { \
	    echo "selftest: short_cut failed without the generation check"; tail -n 3 $(BUILD)/bad_short_cut/sim.log; exit 1; }; \
	echo "selftest: short_cut caught"

# extended CP, the vectors of dfcmodel.unit_vectors with the extended window
EXTENDED := $(BUILD)/extended_seed$(SEED)
EXTENDED_GENERATOR := $(GENERATOR) $(ROOT)/model/dfcmodel/unit_vectors/cleanup.py \
                      $(ROOT)/model/dfcmodel/unit_vectors/__init__.py

extended: $(SIM) $(EXTENDED)/symbols.txt
	cd $(ROOT) && $(SIM) +vectors=$(EXTENDED)

$(EXTENDED)/symbols.txt: $(EXTENDED_GENERATOR)
	cd $(ROOT) && $(PYTHON) -m dfcmodel.unit_vectors cleanup --extended --seed $(SEED) --out $(EXTENDED)

extended-selftest: $(SIM)
	@for mutation in $(MUTATIONS); do \
	    out=$(BUILD)/extended_bad_$$mutation; \
	    (cd $(ROOT) && $(PYTHON) -m dfcmodel.unit_vectors cleanup --extended --seed $(SEED) --mutation $$mutation \
	        --out $$out) > /dev/null || exit 1; \
	    if (cd $(ROOT) && $(SIM) +vectors=$$out) > $$out/sim.log 2>&1; then \
	        echo "extended selftest: $$mutation passed, the testbench missed it"; exit 1; \
	    fi; \
	    grep -m 3 "FAIL" $$out/sim.log; \
	    echo "extended selftest: $$mutation caught"; \
	done

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module cleanup_unit $(RTL) $(CELLS_MODEL)

# out-of-context place and route of one unit at 163 MHz, one folder per unit and seed
UNIT ?= 0
OOC_SEED ?= 1
PLACER ?= heap
OOC := $(BUILD)/ooc_unit$(UNIT)_seed$(OOC_SEED)

# the cell library is read with the design to keep the MULT18X18D and DP16KD parameters
CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

ooc: $(TABLES)
	mkdir -p $(OOC)
	cd $(ROOT) && yosys -q -l $(OOC)/yosys.log \
	    -p 'read_slang -D SYNTHESIS --top cleanup_unit -G UNIT=$(UNIT) $(RTL) $(ROOT)/flow/dp16kd_cell.v $(ROOT)/flow/trellis_ff.v $(CELLS)' \
	    -p 'synth_ecp5 -nowidelut -top cleanup_unit' -p 'tee -o $(OOC)/utilisation.txt stat -width' \
	    -p 'write_json $(OOC)/cleanup_unit.json'
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer $(PLACER) \
	    --freq 163 --seed $(OOC_SEED) --json $(OOC)/cleanup_unit.json \
	    --report $(OOC)/report_seed$(OOC_SEED).json --log $(OOC)/nextpnr_seed$(OOC_SEED).log -q
	grep -E "Max frequency|Total LUT4s|Total DFFs|DP16KD:|MULT18X18D:" $(OOC)/nextpnr_seed$(OOC_SEED).log

clean:
	rm -rf $(BUILD)/obj $(BUILD)/vectors_seed* $(BUILD)/bad_* $(BUILD)/ooc_unit*

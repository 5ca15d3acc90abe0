# NCO unit testbench, out-of-context synthesis and place and route

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/nco
PYTHON ?= python3
SEED   ?= 1
export PYTHONPATH := $(ROOT)/model

RTL        := $(ROOT)/rtl/dfc_pkg.sv $(ROOT)/rtl/nco_unit.sv $(ROOT)/rtl/nco_derotator.sv $(ROOT)/rtl/dsp_multiply.sv
SIM        := $(BUILD)/obj/Vnco_tb
VECTORS    := $(BUILD)/vectors_seed$(SEED)
SINE_TABLE := $(ROOT)/rtl/gen/nco_sine.hex
RAMP_TABLE := $(ROOT)/rtl/gen/window_ramp.hex
GENERATOR  := make_vectors.py $(ROOT)/model/dfcmodel/fixed/nco.py $(ROOT)/model/dfcmodel/fixed/tables.py \
              $(ROOT)/model/dfcmodel/fixed/window.py

.PHONY: test icarus selftest extended extended-selftest random-init check lint ooc clean

test: $(SIM) $(VECTORS)/stimulus.txt
	$(SIM) +vectors=$(VECTORS)

$(VECTORS)/stimulus.txt: $(GENERATOR)
	$(PYTHON) make_vectors.py --seed $(SEED) --out $(VECTORS)

$(SIM): nco_tb.sv $(RTL) $(SINE_TABLE) $(RAMP_TABLE)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL \
	    --top-module nco_tb -GSINE_TABLE='"$(SINE_TABLE)"' -GRAMP_TABLE='"$(RAMP_TABLE)"' \
	    --Mdir $(BUILD)/obj -j 2 nco_tb.sv $(RTL)

# the same vectors in a four-state simulator
icarus: $(VECTORS)/stimulus.txt $(SINE_TABLE) $(RAMP_TABLE)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s nco_tb -Pnco_tb.SINE_TABLE='"$(SINE_TABLE)"' -Pnco_tb.RAMP_TABLE='"$(RAMP_TABLE)"' \
	    -o $(BUILD)/icarus/nco_tb $(RTL) nco_tb.sv
	vvp -n $(BUILD)/icarus/nco_tb +vectors=$(VECTORS)

# every planted error in the vectors must make the testbench report a mismatch
MUTATIONS := flip_output same_clock_write_used write_reloads_symbol fold_without_prefix \
             clear_ignored clear_at_take_up_used write_with_clear_kept clear_changes_symbol \
             mode_at_take_up

# faults planted in copies of the RTL, defined further down
RTL_FAULTS := take frequency clear ready

selftest: $(addprefix selftest-,$(MUTATIONS) $(RTL_FAULTS)) selftest-spacing selftest-hold

selftest-%: $(SIM)
	@$(PYTHON) make_vectors.py --seed $(SEED) --mutation $* --out $(BUILD)/bad_$*
	@if $(SIM) +vectors=$(BUILD)/bad_$* > $(BUILD)/bad_$*/sim.log 2>&1; then \
	    echo "selftest: $* passed, the testbench missed it"; exit 1; \
	fi; \
	grep -q "^unit [0-9]" $(BUILD)/bad_$*/sim.log || { \
	    echo "selftest: $* failed without a mismatch"; tail -n 3 $(BUILD)/bad_$*/sim.log; exit 1; }; \
	grep -m 3 -E "unit [0-9]|FAIL" $(BUILD)/bad_$*/sim.log; \
	echo "selftest: $* caught"

# Two samples three clocks apart must stop the run with the unit's spacing
# check, on which the held index and tag rest.
selftest-spacing: $(SIM)
	@$(PYTHON) make_vectors.py --seed $(SEED) --close-samples --out $(BUILD)/bad_spacing > /dev/null
	@if $(SIM) +vectors=$(BUILD)/bad_spacing +close_samples > $(BUILD)/bad_spacing/sim.log 2>&1; then \
	    echo "selftest: spacing passed, the spacing check missed it"; exit 1; \
	fi; \
	grep -m 1 "clocks apart, the unit needs at least four" $(BUILD)/bad_spacing/sim.log || { \
	    echo "selftest: spacing failed without the spacing check"; tail -n 3 $(BUILD)/bad_spacing/sim.log; exit 1; }; \
	echo "selftest: spacing caught"

# The index and tag held from stream 1 instead of stream 0, in a copy of
# nco_unit.sv, must stop the run with the unit's held-index check.
selftest-hold: $(VECTORS)/stimulus.txt
	@mkdir -p $(BUILD)/fault_hold
	@sed '/^    always_ff @(posedge local_clk)$$/{n;s/rotated_valid \&\& rotated_stream == 2.d0)/rotated_valid \&\& rotated_stream == 2'"'"'d1)/}' \
	    $(ROOT)/rtl/nco_unit.sv > $(BUILD)/fault_hold/nco_unit.sv
	@! cmp -s $(ROOT)/rtl/nco_unit.sv $(BUILD)/fault_hold/nco_unit.sv || { \
	    echo "selftest: hold, the fault was not planted"; exit 1; }
	@verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-lint -Wno-style \
	    --top-module nco_tb -GSINE_TABLE='"$(SINE_TABLE)"' -GRAMP_TABLE='"$(RAMP_TABLE)"' \
	    --Mdir $(BUILD)/fault_hold/obj -j 2 nco_tb.sv $(filter-out %/nco_unit.sv,$(RTL)) \
	    $(BUILD)/fault_hold/nco_unit.sv > $(BUILD)/fault_hold/build.log 2>&1
	@if $(BUILD)/fault_hold/obj/Vnco_tb +vectors=$(VECTORS) > $(BUILD)/fault_hold/sim.log 2>&1; then \
	    echo "selftest: hold passed, the held-index check missed it"; exit 1; \
	fi; \
	grep -m 1 "nco_unit [0-9]: held index" $(BUILD)/fault_hold/sim.log || { \
	    echo "selftest: hold failed without the held-index check"; tail -n 3 $(BUILD)/fault_hold/sim.log; exit 1; }; \
	echo "selftest: hold caught"

# Faults planted in copies of nco_unit.sv, each of which the unit's own
# take-up checks must report with the message given. The text in the second
# argument, in which \n stands for a line break, must occur exactly once.
define rtl_fault
selftest-$(1): $$(VECTORS)/stimulus.txt
	@mkdir -p $$(BUILD)/fault_$(1)
	@FROM="$(2)" TO="$(3)" $$(PYTHON) -c 'import os, sys; text = open(sys.argv[1]).read(); \
	    old, new = (os.environ[name].replace("\\n", "\n") for name in ("FROM", "TO")); \
	    count = text.count(old); \
	    sys.exit(f"selftest: $(1), the fault text is found {count} times") if count != 1 else None; \
	    open(sys.argv[2], "w").write(text.replace(old, new))' \
	    $$(ROOT)/rtl/nco_unit.sv $$(BUILD)/fault_$(1)/nco_unit.sv
	@verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-lint -Wno-style \
	    --top-module nco_tb -GSINE_TABLE='"$$(SINE_TABLE)"' -GRAMP_TABLE='"$$(RAMP_TABLE)"' \
	    --Mdir $$(BUILD)/fault_$(1)/obj -j 2 nco_tb.sv $$(filter-out %/nco_unit.sv,$$(RTL)) \
	    $$(BUILD)/fault_$(1)/nco_unit.sv > $$(BUILD)/fault_$(1)/build.log 2>&1
	@if $$(BUILD)/fault_$(1)/obj/Vnco_tb +vectors=$$(VECTORS) > $$(BUILD)/fault_$(1)/sim.log 2>&1; then \
	    echo "selftest: $(1) passed, the take-up checks missed it"; exit 1; \
	fi; \
	grep -m 1 "$(4)" $$(BUILD)/fault_$(1)/sim.log || { \
	    echo "selftest: $(1) failed without the expected check"; tail -n 3 $$(BUILD)/fault_$(1)/sim.log; exit 1; }; \
	echo "selftest: $(1) caught"
endef

# take-up at every body sample 0
$(eval $(call rtl_fault,take,smp_zero && !prefix_whole,smp_zero,where the combined decision gives))
# frequency taken without the written bit
$(eval $(call rtl_fault,frequency,taken_frequency <= entry_blank,taken_frequency <= !take_up,path_freq [0-9a-f]* where the entry loaded))
# blank entry left uncleared
$(eval $(call rtl_fault,clear,entry <= '0;,entry <= entry;,at the load where the take-up read))
# ready flag kept after a body sample
$(eval $(call rtl_fault,ready,prefix_run <= 1'b0;\n            prefix_ready <= 1'b0;\n        end\n    end,prefix_run <= 1'b0;\n        end\n    end,with prefix_run))

# extended CP, the vectors of dfcmodel.unit_vectors on the same testbench
EXTENDED   := $(BUILD)/extended_seed$(SEED)
EXTENDED_GENERATOR := $(GENERATOR) $(ROOT)/model/dfcmodel/unit_vectors/nco.py $(ROOT)/model/dfcmodel/unit_vectors/__init__.py

extended: $(SIM) $(EXTENDED)/stimulus.txt
	$(SIM) +vectors=$(EXTENDED)

$(EXTENDED)/stimulus.txt: $(EXTENDED_GENERATOR)
	cd $(ROOT) && $(PYTHON) -m dfcmodel.unit_vectors nco --extended --seed $(SEED) --out $(EXTENDED)

# Normal-CP vectors carry mode 0 at every body sample 0, so a tag that drops
# the mode or keeps the first one is caught in extended CP only.
EXTENDED_MUTATIONS := $(MUTATIONS) tag_without_mode mode_held

extended-selftest: $(addprefix extended-selftest-,$(EXTENDED_MUTATIONS))

extended-selftest-%: $(SIM)
	@out=$(BUILD)/extended_bad_$*; \
	(cd $(ROOT) && $(PYTHON) -m dfcmodel.unit_vectors nco --extended --seed $(SEED) --mutation $* \
	    --out $$out) > /dev/null || exit 1; \
	if $(SIM) +vectors=$$out > $$out/sim.log 2>&1; then \
	    echo "extended selftest: $* passed, the testbench missed it"; exit 1; \
	fi; \
	grep -q "^unit [0-9]" $$out/sim.log || { \
	    echo "extended selftest: $* failed without a mismatch"; tail -n 3 $$out/sim.log; exit 1; }; \
	grep -m 3 -E "unit [0-9]|FAIL" $$out/sim.log; \
	echo "extended selftest: $* caught"

# random power-up state, one run per seed
RANDOM_SEEDS   := 1 2 3 4
RANDOM_RESET   := 32
RANDOM_IDLE    := 4000
RANDOM_TIMEOUT := 300
RANDOM_SIM     := $(BUILD)/random/obj/Vnco_tb

# --x-initial unique is already the default of Verilator 5, and is given so
# that the random start does not rest on a default.
$(RANDOM_SIM): nco_tb.sv $(RTL) $(SINE_TABLE) $(RAMP_TABLE)
	mkdir -p $(BUILD)/random/obj
	verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL --x-initial unique \
	    --top-module nco_tb -GSINE_TABLE='"$(SINE_TABLE)"' -GRAMP_TABLE='"$(RAMP_TABLE)"' \
	    --Mdir $(BUILD)/random/obj -j 2 nco_tb.sv $(RTL)

# A seed fails on an $error of the design, which stops the run, on a
# mismatch, a crash or a time-out, and when the pass line or the line of the
# idle clocks is missing. Every seed is run before the target fails.
random-init: $(RANDOM_SIM) $(VECTORS)/stimulus.txt
	@failed=""; \
	for seed in $(RANDOM_SEEDS); do \
	    log=$(BUILD)/random/seed$$seed.log; \
	    timeout $(RANDOM_TIMEOUT) $(RANDOM_SIM) +vectors=$(VECTORS) +reset_clocks=$(RANDOM_RESET) \
	        +idle_clocks=$(RANDOM_IDLE) +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && ! grep -q "%Error" $$log && grep -q "^nco_tb: PASS" $$log \
	        && grep -q "^nco_tb: $(RANDOM_RESET) clocks of reset and $(RANDOM_IDLE) idle clocks" $$log; then \
	        echo "random-init: seed $$seed passed"; \
	        continue; \
	    fi; \
	    [ $$status -ne 124 ] || echo "random-init: seed $$seed timed out after $(RANDOM_TIMEOUT) s"; \
	    echo "random-init: seed $$seed failed with exit status $$status, log in $$log"; \
	    grep -m 5 -E "%Error|^unit [0-9]|FAIL" $$log; \
	    failed="$$failed $$seed"; \
	done; \
	[ -z "$$failed" ] || { echo "random-init: FAIL on seeds$$failed"; exit 1; }

# Every run of both modes, side by side once the simulator is built, so that
# no two jobs build it together.
JOBS ?= 6
check:
	$(MAKE) --no-print-directory $(SIM)
	$(MAKE) --no-print-directory -k -j$(JOBS) --output-sync=target test extended selftest extended-selftest \
	    random-init

lint:
	verilator --lint-only -Wall --top-module nco_unit -GSINE_TABLE='"$(SINE_TABLE)"' -GRAMP_TABLE='"$(RAMP_TABLE)"' $(RTL)

# out-of-context place and route of one unit at 163 MHz
UNIT ?= 0
OOC_SEED ?= 1
OOC := $(BUILD)/ooc_unit$(UNIT)

# the cell library is read with the design to keep the MULT18X18D parameters
CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

ooc: $(SINE_TABLE) $(RAMP_TABLE)
	mkdir -p $(OOC)
	cd $(ROOT) && yosys -q -l $(OOC)/yosys.log \
	    -p 'read_slang -D SYNTHESIS --top nco_unit -G UNIT=$(UNIT) $(RTL) $(CELLS)' \
	    -p 'synth_ecp5 -nowidelut -top nco_unit' -p 'stat -width' -p 'write_json $(OOC)/nco_unit.json'
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --freq 163 --seed $(OOC_SEED) --json $(OOC)/nco_unit.json \
	    --report $(OOC)/report_seed$(OOC_SEED).json --log $(OOC)/nextpnr_seed$(OOC_SEED).log -q
	grep -E "Max frequency|Total LUT4s|Total DFFs|DP16KD:|MULT18X18D:" $(OOC)/nextpnr_seed$(OOC_SEED).log

clean:
	rm -rf $(BUILD)

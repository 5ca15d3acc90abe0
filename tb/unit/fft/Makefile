# FFT unit testbench, planted-error check, Icarus run and out-of-context place and route

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/fft
PYTHON ?= python3
SEED   ?= 1
export PYTHONPATH := $(ROOT)/model

RTL := $(ROOT)/rtl/fft_unit.sv $(ROOT)/rtl/fft_butterfly.sv $(ROOT)/rtl/fft_twiddle.sv \
       $(ROOT)/rtl/fft_bin_buffer.sv $(ROOT)/rtl/dsp_multiply.sv $(ROOT)/rtl/block_ram.sv
# the DP16KD that block_ram.sv instantiates
CELLS := $(ROOT)/tb/models/DP16KD.v
MODEL := make_vectors.py $(ROOT)/model/dfcmodel/fixed/fft.py $(ROOT)/model/dfcmodel/fixed/tables.py \
         $(ROOT)/model/dfcmodel/fixed/arith.py $(ROOT)/model/dfcmodel/fixed/nco.py
SIM := $(BUILD)/obj/Vfft_tb
# the flush after whole extended symbols, its cut by a normal body, completeness and radio_ok falls
FLUSH_CASES := flush_fast flush_slow normal_fast normal_slow flush_cut complete void
CASES := realistic fullscale tones wrap restart midreset $(FLUSH_CASES)

TABLES := $(ROOT)/rtl/gen
TABLE_FILES := $(foreach p,1 2 3 4 5,$(TABLES)/fft_twiddle_$(p).hex)
TABLE_CHECK := $(BUILD)/tables_checked

.PHONY: test flush $(CASES) selftest selftest-reset selftest-early-read selftest-read-slot selftest-compare plants extended extended-selftest icarus lint ooc clean

test:
	@failed=""; \
	for case in $(CASES); do \
	    $(MAKE) --no-print-directory $$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "all cases passed"

flush:
	@failed=""; \
	for case in $(FLUSH_CASES); do \
	    $(MAKE) --no-print-directory $$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "all flush cases passed"

# the committed images must be current and have the properties the RTL assumes
$(TABLE_CHECK): $(TABLE_FILES) $(MODEL) $(ROOT)/model/gen_tables.py
	mkdir -p $(BUILD)
	$(PYTHON) $(ROOT)/model/gen_tables.py --check
	$(PYTHON) make_vectors.py --check-tables
	touch $@

$(BUILD)/cases/%/expect.txt: $(MODEL)
	$(PYTHON) make_vectors.py --case $* --seed $(SEED) --out $(dir $@)

$(CASES): %: $(SIM) $(BUILD)/cases/%/expect.txt
	@$(SIM) +vectors=$(BUILD)/cases/$* > $(BUILD)/cases/$*/sim.log 2>&1; status=$$?; \
	grep -v "^- " $(BUILD)/cases/$*/sim.log; echo "$*: exit $$status"; exit $$status

$(SIM): fft_tb.sv $(RTL) $(CELLS) $(TABLE_CHECK)
	verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT \
	    --top-module fft_tb -GTWIDDLE_DIR='"$(TABLES)"' \
	    --Mdir $(BUILD)/obj -j 2 fft_tb.sv $(RTL) $(CELLS)
	touch $@

# every planted error must make the testbench fail
MUTATIONS := flip_bin wrong_ok wrong_bank tight_deadline

selftest: $(SIM) selftest-reset selftest-early-read selftest-read-slot selftest-compare
	@for mutation in $(MUTATIONS); do \
	    out=$(BUILD)/bad/$$mutation; \
	    case=restart; [ $$mutation = tight_deadline ] && case=realistic; \
	    $(PYTHON) make_vectors.py --case $$case --seed $(SEED) --mutation $$mutation --out $$out > /dev/null || exit 1; \
	    if $(SIM) +vectors=$$out > $$out/sim.log 2>&1; then \
	        echo "selftest: $$mutation passed, the testbench missed it"; exit 1; \
	    fi; \
	    grep -m 2 "FAIL" $$out/sim.log; \
	    echo "selftest: $$mutation caught"; \
	done
	@out=$(BUILD)/bad/tight_flush; \
	$(PYTHON) make_vectors.py --case flush_slow --seed $(SEED) --mutation tight_deadline --out $$out > /dev/null || exit 1; \
	if $(SIM) +vectors=$$out > $$out/sim.log 2>&1; then \
	    echo "selftest: tight_deadline on flush_slow passed, the testbench missed it"; exit 1; \
	fi; \
	grep -m 1 "last bin written" $$out/sim.log || { \
	    echo "selftest: tight_deadline on flush_slow failed without the deadline check"; exit 1; }; \
	echo "selftest: tight_deadline on flush_slow caught"

# Butterflies that keep out_valid through a reset, in a copy of
# fft_butterfly.sv, must stop the midreset case with the check that no word
# arrives in the clock after a reset.
selftest-reset: $(BUILD)/cases/midreset/expect.txt $(TABLE_CHECK)
	@mkdir -p $(BUILD)/fault_reset
	@sed "/^            out_valid <= 1'b0;$$/d" $(ROOT)/rtl/fft_butterfly.sv > $(BUILD)/fault_reset/fft_butterfly.sv
	@! cmp -s $(ROOT)/rtl/fft_butterfly.sv $(BUILD)/fault_reset/fft_butterfly.sv || { \
	    echo "selftest: reset, the fault was not planted"; exit 1; }
	@verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT \
	    --top-module fft_tb -GTWIDDLE_DIR='"$(TABLES)"' \
	    --Mdir $(BUILD)/fault_reset/obj -j 2 fft_tb.sv $(filter-out %/fft_butterfly.sv,$(RTL)) \
	    $(BUILD)/fault_reset/fft_butterfly.sv $(CELLS) > $(BUILD)/fault_reset/build.log 2>&1
	@if $(BUILD)/fault_reset/obj/Vfft_tb +vectors=$(BUILD)/cases/midreset > $(BUILD)/fault_reset/sim.log 2>&1; then \
	    echo "selftest: reset passed, the arrival check missed it"; exit 1; \
	fi; \
	grep -m 1 "word arrived in the clock after a reset" $(BUILD)/fault_reset/sim.log || { \
	    echo "selftest: reset failed without the arrival check"; tail -n 3 $(BUILD)/fault_reset/sim.log; exit 1; }; \
	echo "selftest: reset caught"

# Every fault of faults.txt, planted in a copy of the RTL, must fail its case
# with the check that faults.txt names. The RTL's own assertions stop a run
# at their first error, so the error limit is raised to let the testbench's
# checks report.
PLANTS := $(sort $(shell sed -n 's/^\([a-z_0-9]*\) |.*/\1/p' faults.txt))
PLANT_CASES := $(sort $(shell sed -n 's/^[a-z_0-9]* | [^|]* | \([a-z_]*\) |.*/\1/p' faults.txt))

# The plants keep vectors of their own, so they can run beside the test
# target, and make them first, so their two builds never write one folder.
plants: $(foreach case,$(PLANT_CASES),$(BUILD)/plant_cases/$(case)/expect.txt) $(TABLE_CHECK)
	@$(MAKE) --no-print-directory -j2 --output-sync=target $(foreach plant,$(PLANTS),$(BUILD)/plants/$(plant).log)
	@echo "all $(words $(PLANTS)) planted faults caught"

$(BUILD)/plant_cases/%/expect.txt: $(MODEL)
	$(PYTHON) make_vectors.py --case $* --seed $(SEED) --out $(dir $@)

$(BUILD)/plants/%.log: fft_tb.sv $(RTL) plant_fault.py faults.txt $(TABLE_CHECK) $(MODEL)
	@rm -rf $(BUILD)/plants/$* && mkdir -p $(BUILD)/plants/$*
	@$(PYTHON) plant_fault.py $* $(BUILD)/plants/$*/rtl > $(BUILD)/plants/$*/planted
	@$(MAKE) --no-print-directory $(BUILD)/plant_cases/$$(sed -n 1p $(BUILD)/plants/$*/planted)/expect.txt > /dev/null
	@verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT \
	    --top-module fft_tb -GTWIDDLE_DIR='"$(TABLES)"' \
	    --Mdir $(BUILD)/plants/$*/obj -j 2 fft_tb.sv $(BUILD)/plants/$*/rtl/*.sv $(CELLS) > $(BUILD)/plants/$*/build.log 2>&1 || { \
	    echo "plant $*: the planted copy does not build"; tail -n 5 $(BUILD)/plants/$*/build.log; exit 1; }
	@case=$$(sed -n 1p $(BUILD)/plants/$*/planted); check=$$(sed -n 2p $(BUILD)/plants/$*/planted); \
	if $(BUILD)/plants/$*/obj/Vfft_tb +vectors=$(BUILD)/plant_cases/$$case +verilator+error+limit+1000000 \
	        > $(BUILD)/plants/$*/sim.log 2>&1; then \
	    echo "plant $*: $$case passed, the testbench missed it"; exit 1; \
	fi; \
	grep -q "^check $$check: [0-9]* errors" $(BUILD)/plants/$*/sim.log || { \
	    echo "plant $*: $$case failed without the $$check check"; grep -m 3 FAIL $(BUILD)/plants/$*/sim.log; exit 1; }; \
	echo "plant $*: caught by $$case, $$(grep '^check ' $(BUILD)/plants/$*/sim.log | tr '\n' ' ')"; \
	cp $(BUILD)/plants/$*/sim.log $@

# Stage 1 reads its delay line a clock early and needs no word in the two
# clocks after a reset. An input register that keeps its valid flag through a
# reset, in a copy of fft_unit.sv, with a sample driven in the first clock of
# each reset, must stop the midreset case with that check.
selftest-early-read: $(BUILD)/cases/midreset/expect.txt $(TABLE_CHECK)
	@mkdir -p $(BUILD)/fault_early_read
	@sed "/^            in_valid <= 1'b0;$$/d" $(ROOT)/rtl/fft_unit.sv > $(BUILD)/fault_early_read/fft_unit.sv
	@! cmp -s $(ROOT)/rtl/fft_unit.sv $(BUILD)/fault_early_read/fft_unit.sv || { \
	    echo "selftest: early read, the fault was not planted"; exit 1; }
	@verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT \
	    --top-module fft_tb -GTWIDDLE_DIR='"$(TABLES)"' \
	    --Mdir $(BUILD)/fault_early_read/obj -j 2 fft_tb.sv $(filter-out %/fft_unit.sv,$(RTL)) \
	    $(BUILD)/fault_early_read/fft_unit.sv $(CELLS) > $(BUILD)/fault_early_read/build.log 2>&1
	@if $(BUILD)/fault_early_read/obj/Vfft_tb +vectors=$(BUILD)/cases/midreset +sample_in_reset \
	        > $(BUILD)/fault_early_read/sim.log 2>&1; then \
	    echo "selftest: early read passed, the second-clock check missed it"; exit 1; \
	fi; \
	grep -m 1 "word arrived in the second clock after a reset" $(BUILD)/fault_early_read/sim.log || { \
	    echo "selftest: early read failed without the second-clock check"; tail -n 3 $(BUILD)/fault_early_read/sim.log; exit 1; }; \
	echo "selftest: early read caught"

# A copy of fft_butterfly.sv whose stage 1 addresses its blocks with the
# present slot instead of the next one must stop the realistic case with the
# check that the block RAM read the slot of the arriving word.
selftest-read-slot: $(BUILD)/cases/realistic/expect.txt $(TABLE_CHECK)
	@mkdir -p $(BUILD)/fault_read_slot
	@sed "s/assign slot_ahead = in_valid ? {slot\[HALF_BIT-2:0\], feedback_ahead} : slot;/assign slot_ahead = slot;/" \
	    $(ROOT)/rtl/fft_butterfly.sv > $(BUILD)/fault_read_slot/fft_butterfly.sv
	@! cmp -s $(ROOT)/rtl/fft_butterfly.sv $(BUILD)/fault_read_slot/fft_butterfly.sv || { \
	    echo "selftest: read slot, the fault was not planted"; exit 1; }
	@verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT \
	    --top-module fft_tb -GTWIDDLE_DIR='"$(TABLES)"' \
	    --Mdir $(BUILD)/fault_read_slot/obj -j 2 fft_tb.sv $(filter-out %/fft_butterfly.sv,$(RTL)) \
	    $(BUILD)/fault_read_slot/fft_butterfly.sv $(CELLS) > $(BUILD)/fault_read_slot/build.log 2>&1
	@if $(BUILD)/fault_read_slot/obj/Vfft_tb +vectors=$(BUILD)/cases/realistic > $(BUILD)/fault_read_slot/sim.log 2>&1; then \
	    echo "selftest: read slot passed, the read slot check missed it"; exit 1; \
	fi; \
	grep -m 1 "block RAM read slot" $(BUILD)/fault_read_slot/sim.log || { \
	    echo "selftest: read slot failed without the read slot check"; tail -n 3 $(BUILD)/fault_read_slot/sim.log; exit 1; }; \
	echo "selftest: read slot caught"

# A copy of fft_unit.sv whose bus count does not restart at a symbol start
# must stop the realistic case with the check that the registered compare
# equals that of the input register.
selftest-compare: $(BUILD)/cases/realistic/expect.txt $(TABLE_CHECK)
	@mkdir -p $(BUILD)/fault_compare
	@sed "s/bus_position <= bus_start ? 13'd1 : bus_position + 13'd1;/bus_position <= bus_position + 13'd1;/" \
	    $(ROOT)/rtl/fft_unit.sv > $(BUILD)/fault_compare/fft_unit.sv
	@! cmp -s $(ROOT)/rtl/fft_unit.sv $(BUILD)/fault_compare/fft_unit.sv || { \
	    echo "selftest: compare, the fault was not planted"; exit 1; }
	@verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT \
	    --top-module fft_tb -GTWIDDLE_DIR='"$(TABLES)"' \
	    --Mdir $(BUILD)/fault_compare/obj -j 2 fft_tb.sv $(filter-out %/fft_unit.sv,$(RTL)) \
	    $(BUILD)/fault_compare/fft_unit.sv $(CELLS) > $(BUILD)/fault_compare/build.log 2>&1
	@if $(BUILD)/fault_compare/obj/Vfft_tb +vectors=$(BUILD)/cases/realistic > $(BUILD)/fault_compare/sim.log 2>&1; then \
	    echo "selftest: compare passed, the registered compare check missed it"; exit 1; \
	fi; \
	grep -m 1 "registered position compare differs" $(BUILD)/fault_compare/sim.log || { \
	    echo "selftest: compare failed without the registered compare check"; tail -n 3 $(BUILD)/fault_compare/sim.log; exit 1; }; \
	echo "selftest: compare caught"

# extended CP, the vectors of dfcmodel.unit_vectors with 12-bit tags and the extended deadline
EXTENDED_CASES := realistic tones wrap short
EXTENDED_MODEL := $(MODEL) $(ROOT)/model/dfcmodel/unit_vectors/fft.py $(ROOT)/model/dfcmodel/unit_vectors/__init__.py

extended:
	@failed=""; \
	for case in $(EXTENDED_CASES); do \
	    $(MAKE) --no-print-directory extended-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "extended failed:$$failed"; exit 1; fi; \
	echo "all extended cases passed"

$(BUILD)/extended/%/expect.txt: $(EXTENDED_MODEL)
	cd $(ROOT) && $(PYTHON) -m dfcmodel.unit_vectors fft --extended --case $* --seed $(SEED) --out $(dir $@)

.PRECIOUS: $(BUILD)/extended/%/expect.txt

extended-%: $(SIM) $(BUILD)/extended/%/expect.txt
	@$(SIM) +vectors=$(BUILD)/extended/$* > $(BUILD)/extended/$*/sim.log 2>&1; status=$$?; \
	grep -v "^- " $(BUILD)/extended/$*/sim.log; echo "extended $*: exit $$status"; exit $$status

# A planted error counts as caught only when the testbench reports it
# among the errors other than a tag without its extended bit.
extended-selftest: $(SIM)
	@for mutation in $(MUTATIONS); do \
	    out=$(BUILD)/extended_bad/$$mutation; \
	    (cd $(ROOT) && $(PYTHON) -m dfcmodel.unit_vectors fft --extended --case short --seed $(SEED) \
	        --mutation $$mutation --out $$out) > /dev/null || exit 1; \
	    if $(SIM) +vectors=$$out > $$out/sim.log 2>&1 || grep -q "^errors: 0," $$out/sim.log; then \
	        echo "extended selftest: $$mutation not reported, the testbench missed it"; exit 1; \
	    fi; \
	    grep -m 2 -v "extended bit" $$out/sim.log | grep "FAIL"; \
	    echo "extended selftest: $$mutation caught"; \
	done

# short case in Icarus
icarus: $(BUILD)/cases/short/expect.txt $(TABLE_CHECK)
	iverilog -g2012 -o $(BUILD)/fft_tb.vvp -P fft_tb.TWIDDLE_DIR='"$(TABLES)"' fft_tb.sv $(RTL) $(CELLS)
	cd $(BUILD) && /usr/bin/time -f "icarus run %e s" vvp -n fft_tb.vvp +vectors=$(BUILD)/cases/short

lint: $(TABLE_CHECK)
	verilator --lint-only -Wall --top-module fft_unit -GTWIDDLE_DIR='"$(TABLES)"' $(RTL) $(CELLS)

OOC_SEED ?= 1

ooc: $(TABLE_CHECK)
	cd $(ROOT) && SEED=$(OOC_SEED) OUT=build/fft/ooc/seed$(OOC_SEED) sh tb/unit/fft/ooc.sh

clean:
	rm -rf $(BUILD)

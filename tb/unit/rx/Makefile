# Radio receiver testbench, planted faults and out-of-context timing

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/rx

RX_RTL := $(addprefix $(ROOT)/rtl/,dfc_pkg.sv radio_rx.sv rx_deframer.sv rx_fifo.sv rx_monitor.sv \
            sync_level.sv toggle_sync.sv reset_sync.sv)
RTL    := $(RX_RTL) $(ROOT)/rtl/dfc_clocking.sv
MODELS := $(wildcard $(ROOT)/tb/models/*.v)
TB     := radio_rx_tb.sv

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2
SIM             := $(BUILD)/obj/radio_rx_tb
SKEWS           := 0 1 2 3
FULL_SKEW       ?= 1

.PHONY: test short overflow full numbers extended change stopped powerup model-flip selftest icarus icarus-full faults lint ooc clean

test: short overflow full numbers extended change stopped powerup

$(SIM): $(TB) $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj --top-module radio_rx_tb -o radio_rx_tb \
	    $(TB) $(RTL) $(MODELS)

# Lock from every bit skew. Each skew must need a different number of slips.
short: $(SIM)
	@for skew in $(SKEWS); do \
	    $(SIM) +skew=$$skew +short > $(BUILD)/short_skew$$skew.log 2>&1; \
	    grep -E "^(FAIL|locked|PASS)" $(BUILD)/short_skew$$skew.log; \
	    grep -q "^PASS radio_rx_tb" $(BUILD)/short_skew$$skew.log || exit 1; \
	done
	@slips=$$(sed -n 's/.* after \([0-9]*\) slips/\1/p' $(BUILD)/short_skew*.log | sort -u | wc -l); \
	    if [ "$$slips" -ne 4 ]; then echo "FAIL the four skews did not need four slip counts"; exit 1; fi

# Radio clock 30 % fast, so the FIFO fills and the receiver must drop out
overflow: $(SIM)
	$(SIM) +skew=0 +overflow > $(BUILD)/overflow.log 2>&1 || (tail -30 $(BUILD)/overflow.log; false)
	grep -E "^(FAIL|overflow|PASS)" $(BUILD)/overflow.log
	grep -q "^PASS radio_rx_tb" $(BUILD)/overflow.log

# Radio clock stopped in frame and held stopped through reset_n, then restarted
stopped: $(SIM)
	$(SIM) +skew=1 +stopped > $(BUILD)/stopped.log 2>&1 || (tail -30 $(BUILD)/stopped.log; false)
	grep -E "^(FAIL|locked|stopped|PASS)" $(BUILD)/stopped.log
	grep -q "^PASS radio_rx_tb" $(BUILD)/stopped.log

# Power-up with no radio clock, also in Icarus, where a flop with no
# power-up value starts unknown
powerup: $(SIM) $(TB) $(RTL) $(MODELS)
	$(SIM) +powerup > $(BUILD)/powerup.log 2>&1 || (tail -30 $(BUILD)/powerup.log; false)
	grep -E "^(FAIL|power-up|PASS)" $(BUILD)/powerup.log
	grep -q "^PASS radio_rx_tb" $(BUILD)/powerup.log
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s radio_rx_tb -o $(BUILD)/icarus/powerup.vvp $(TB) $(RTL) $(MODELS)
	vvp -n $(BUILD)/icarus/powerup.vvp +powerup > $(BUILD)/icarus/powerup.log 2>&1 || \
	    (tail -30 $(BUILD)/icarus/powerup.log; false)
	grep -E "^(FAIL|power-up|PASS)" $(BUILD)/icarus/powerup.log
	grep -q "^PASS radio_rx_tb" $(BUILD)/icarus/powerup.log

# Every event of the scenario, about 10 ms of radio time
full: $(SIM)
	$(SIM) +skew=$(FULL_SKEW) > $(BUILD)/full.log 2>&1 || (tail -30 $(BUILD)/full.log; false)
	grep -vE "^- " $(BUILD)/full.log
	grep -q "^PASS radio_rx_tb" $(BUILD)/full.log

# Wrong subframe numbers and misplaced markers, about 25 ms of radio time
numbers: $(SIM)
	$(SIM) +skew=2 +numbers > $(BUILD)/numbers.log 2>&1 || (tail -30 $(BUILD)/numbers.log; false)
	grep -vE "^(- |hold-off)" $(BUILD)/numbers.log
	grep -q "^PASS radio_rx_tb" $(BUILD)/numbers.log

# Extended CP throughout, with a local reset, a radio stop and four framing
# errors, and a change of mode each way, around a loss and with a write in one
extended: $(SIM)
	$(SIM) +skew=3 +extended > $(BUILD)/extended.log 2>&1 || (tail -30 $(BUILD)/extended.log; false)
	grep -vE "^(- |hold-off)" $(BUILD)/extended.log
	grep -q "^PASS radio_rx_tb" $(BUILD)/extended.log

# The change run's bodies are also compared with the model's receiver, and
# the comparison must fail on a copy of the log with one invalid bit cleared.
PYTHON ?= python3
MODEL_CHECK := PYTHONPATH=$(ROOT)/model $(PYTHON) model_check.py

change: $(SIM)
	$(SIM) +skew=0 +change > $(BUILD)/change.log 2>&1 || (tail -30 $(BUILD)/change.log; false)
	grep -vE "^(- |hold-off)" $(BUILD)/change.log
	grep -q "^PASS radio_rx_tb" $(BUILD)/change.log
	$(MODEL_CHECK) $(BUILD)/change.log

model-flip: change
	sed '0,/^\(- model body [0-9]* [0-9]* [0-9]* [01]\) 1$$/s//\1 0/' $(BUILD)/change.log > $(BUILD)/change_flipped.log
	! cmp -s $(BUILD)/change.log $(BUILD)/change_flipped.log
	if $(MODEL_CHECK) $(BUILD)/change_flipped.log > $(BUILD)/model_flip.log; then \
	    echo "model check passed a flipped invalid bit"; exit 1; fi
	grep -m 1 "^FAIL" $(BUILD)/model_flip.log

# Each flipped expectation must make the numbers run fail in its own check.
# The flips are targets of their own, so that make -j runs them side by side.
FLIP_invalid     := has invalid = 1
FLIP_number      := was never sent
FLIP_pulse       := one wrong number: 1 error pulses
FLIP_again       := wrong, right and wrong numbers: 2 error pulses
FLIP_loss        := two wrong numbers in a row: 2 error pulses
FLIP_at_once     := last sample before the gap
FLIP_once        := bad clock 2 and wrong number at one marker: 1 error pulses
FLIP_first_error := wrong number and three framing errors: 4 error pulses
FLIP_entry       := wrong numbers before and after a relock: 3 error pulses
FLIP_holdoff     := run of wrong numbers ended in the hold-off
FLIPS            := invalid number pulse again loss at_once once first_error entry holdoff
FLIP_TARGETS     := $(addprefix flip-,$(FLIPS))

.PHONY: $(FLIP_TARGETS)

selftest: $(FLIP_TARGETS) model-flip

$(FLIP_TARGETS): flip-%: $(SIM)
	@log=$(BUILD)/flip_$*.log; wanted="$(FLIP_$*)"; \
	    if [ -z "$$wanted" ]; then echo "flip $*: no expected message"; exit 1; fi; \
	    if $(SIM) +skew=2 +numbers +flip=$* > $$log 2>&1; then \
	        echo "flip $*: numbers run passed, flip missed"; exit 1; fi; \
	    grep -m 1 "^FAIL" $$log | grep -qF "$$wanted" || \
	        { echo "flip $*: first FAIL is not the flipped check: $$(grep -m 1 '^FAIL' $$log)"; exit 1; }; \
	    echo "flip $* caught: $$(grep -m 1 '^FAIL' $$log)"

# Four-state run of the start-up and first lock
icarus: $(TB) $(RTL) $(MODELS)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s radio_rx_tb -o $(BUILD)/icarus/radio_rx_tb.vvp $(TB) $(RTL) $(MODELS)
	vvp -n $(BUILD)/icarus/radio_rx_tb.vvp +skew=2 +short > $(BUILD)/icarus/short.log 2>&1 || \
	    (tail -30 $(BUILD)/icarus/short.log; false)
	grep -E "^(FAIL|locked|PASS|sample)" $(BUILD)/icarus/short.log
	grep -q "^PASS radio_rx_tb" $(BUILD)/icarus/short.log

# The full scenario in Icarus, about 5 minutes
icarus-full: $(TB) $(RTL) $(MODELS)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s radio_rx_tb -o $(BUILD)/icarus/radio_rx_tb_full.vvp $(TB) $(RTL) $(MODELS)
	vvp -n $(BUILD)/icarus/radio_rx_tb_full.vvp +skew=$(FULL_SKEW) > $(BUILD)/icarus/full.log 2>&1 || \
	    (tail -30 $(BUILD)/icarus/full.log; false)
	grep -vE "^hold-off" $(BUILD)/icarus/full.log
	grep -q "^PASS radio_rx_tb" $(BUILD)/icarus/full.log

# Each planted fault must make the short run fail, the numbers run for the
# subframe number rule, the extended or change run for the prefix mode, or
# the stopped run for the clear of in_frame.
FAULT_cp_length   := s/symbol == 4'd0 || symbol == 4'd7/symbol == 4'd7/
FAULT_lane_order  := s/lane_group\[0\], lane_group\[1\]/lane_group[1], lane_group[0]/
FAULT_entry       := s/subframe    <= frame_group;/subframe    <= frame_group + 4'd1;/
FAULT_number_run  := s/(number_check \&\& number_wrong)/(1'b0)/
FAULT_invalid_bit := s/{extended, number_wrong \&\& symbol == 4'd0 ||/{extended, 1'b0 ||/
FAULT_entry_run   := s/^          number_wrong <= 1'b0;/          number_wrong <= number_wrong;/
FAULT_extended_cp := s/extended ? 11'd512 : long_cp/extended ? 11'd448 : long_cp/
FAULT_prefix_index := s/extended ? 11'd1536 :/extended ? 11'd1537 :/
FAULT_relock_mode := s/extended    <= next_extended;/extended    <= 1'b0;/
FAULT_change_invalid := s/mode_change \&\& symbol_last/1'b0 \&\& symbol_last/
FAULT_mode_held   := s/extended    <= extended_next;/extended    <= extended;/
FAULT_frame_clear := s/always_ff @(posedge clk or posedge rst)/always_ff @(posedge clk)/
FAULTS            := cp_length lane_order entry number_run invalid_bit entry_run \
                     extended_cp prefix_index relock_mode change_invalid mode_held frame_clear

faults: $(TB) $(RTL) $(MODELS)
	@for fault in $(FAULTS); do \
	    run=+short; \
	    case $$fault in \
	        cp_length) edit="$(FAULT_cp_length)"; file=rx_deframer.sv ;; \
	        lane_order) edit="$(FAULT_lane_order)"; file=radio_rx.sv ;; \
	        entry) edit="$(FAULT_entry)"; file=rx_deframer.sv ;; \
	        number_run) edit="$(FAULT_number_run)"; file=rx_deframer.sv; run=+numbers ;; \
	        invalid_bit) edit="$(FAULT_invalid_bit)"; file=rx_deframer.sv; run=+numbers ;; \
	        entry_run) edit="$(FAULT_entry_run)"; file=rx_deframer.sv; run=+numbers ;; \
	        extended_cp) edit="$(FAULT_extended_cp)"; file=rx_deframer.sv; run=+extended ;; \
	        prefix_index) edit="$(FAULT_prefix_index)"; file=rx_deframer.sv; run=+extended ;; \
	        relock_mode) edit="$(FAULT_relock_mode)"; file=rx_deframer.sv; run=+extended ;; \
	        change_invalid) edit="$(FAULT_change_invalid)"; file=rx_deframer.sv; run=+change ;; \
	        mode_held) edit="$(FAULT_mode_held)"; file=rx_deframer.sv; run=+change ;; \
	        frame_clear) edit="$(FAULT_frame_clear)"; file=rx_deframer.sv; run=+stopped ;; \
	    esac; \
	    dir=$(BUILD)/fault_$$fault; mkdir -p $$dir; \
	    sed "$$edit" $(ROOT)/rtl/$$file > $$dir/$$file; \
	    if cmp -s $(ROOT)/rtl/$$file $$dir/$$file; then echo "fault $$fault: edit did not apply"; exit 1; fi; \
	    sources="$$dir/$$file $(filter-out %/$$file,$(RTL))"; \
	    verilator $(VERILATOR_FLAGS) --Mdir $$dir/obj --top-module radio_rx_tb -o radio_rx_tb \
	        $(TB) $$sources $(MODELS) > $$dir/build.log 2>&1 || { echo "fault $$fault: build failed"; exit 1; }; \
	    if $$dir/obj/radio_rx_tb +skew=0 $$run > $$dir/sim.log 2>&1; then \
	        echo "fault $$fault: testbench passed, fault missed"; exit 1; fi; \
	    grep -q "^FAIL" $$dir/sim.log || { echo "fault $$fault: no FAIL line"; exit 1; }; \
	    echo "fault $$fault caught: $$(grep -m 1 '^FAIL' $$dir/sim.log)"; \
	done

lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module radio_rx lint.vlt \
	    $(RX_RTL) $(ROOT)/tb/models/DELAYG.v $(ROOT)/tb/models/IDDRX2F.v

# Out-of-context place and route at 163 MHz on radio_sclk and local_clk. The
# DELAYG and IDDRX2F cells must sit on pins, so they are cut out after
# synthesis and their outputs become inputs of the block.
OOC      := $(BUILD)/ooc
OOC_SEED ?= 1
YOSYS_DATDIR := $(shell yosys-config --datdir)

$(OOC)/radio_rx.json: $(RX_RTL)
	mkdir -p $(OOC)
	cd $(ROOT) && yosys -q -l $(OOC)/yosys.log \
	    -p 'read_slang --empty-blackboxes --top radio_rx $(YOSYS_DATDIR)/ecp5/cells_bb.v $(RX_RTL)' \
	    -p 'synth_ecp5 -nowidelut -top radio_rx' \
	    -p 'expose -input w:lane_group' -p 'expose w:alignwd' \
	    -p 'delete t:IDDRX2F t:DELAYG' -p 'opt_clean -purge' \
	    -p 'stat -width' -p 'write_json $@'

ooc: $(OOC)/radio_rx.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --freq 163 --seed $(OOC_SEED) --json $< \
	    --report $(OOC)/report_seed$(OOC_SEED).json --log $(OOC)/nextpnr_seed$(OOC_SEED).log -q
	grep -E "Max frequency|Max delay|Total LUT4s|Total DFFs|DP16KD:" $(OOC)/nextpnr_seed$(OOC_SEED).log

clean:
	rm -rf $(BUILD)/obj $(BUILD)/icarus $(BUILD)/fault_* $(BUILD)/*.log

# DMRS estimator testbench, planted-error check and out-of-context place and route

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/estimator
PYTHON ?= python3
CASE   ?= $(ROOT)/tests/cases/estimator_mix.yaml
export PYTHONPATH := $(ROOT)/model

RTL := $(ROOT)/rtl/dmrs_estimator.sv $(ROOT)/rtl/dmrs_reference.sv $(ROOT)/rtl/dmrs_reference_ram.sv \
       $(ROOT)/rtl/dmrs_complex_multiply.sv $(ROOT)/rtl/dmrs_divider.sv $(ROOT)/rtl/dmrs_serial_multiply.sv \
       $(ROOT)/rtl/dsp_multiply.sv $(ROOT)/rtl/copy_register.sv
MODEL := make_vectors.py $(wildcard $(ROOT)/model/dfcmodel/*.py $(ROOT)/model/dfcmodel/fixed/*.py)
UNITS := 0 1 2

# extended CP throughout, and changes of mode each way
EXTENDED_CASE := $(ROOT)/tests/cases/estimator_mix_extended.yaml
CHANGE_CASE   := $(ROOT)/tests/cases/estimator_mix_change.yaml

# Planted faults in copies of dmrs_estimator.sv or dmrs_reference.sv, each of
# which must stop the run with its own check: the result flags a clock early,
# the coefficient step copy taken from the wrong stage, the lookup hold a
# clock short, the last PRB flag a PRB early, the lookup hold and the trigger
# window without the clock of trigger_event, the builder's run enable cleared
# on the clock rather than with rst, a close product flagged as a gain product
# too, the path flag missing after the flush, the single PRB flag loaded
# after the run instead of before it, the builder's sum read ahead from the
# other bank, the builder's issue flag missing the third product and the
# phase code index cleared only in the path state, as before its second
# register.
PLANTS       := flags step hold last trigger window run kind path single sum issue code
PLANT_flags  := s/result_flags_3 *<= result_flags_2;/result_flags_3 <= result_flags_1;/
CHECK_flags  := result flags
PLANT_step   := s/\.d(step_next)/.d(result_flags_2[1])/
CHECK_step   := coefficient step copy
PLANT_hold   := s/\(trigger_event ? 4.d1\)5/\14/
CHECK_hold   := lookup hold
PLANT_last   := s/\(finish_last  <= finish_left == 7.d\)2/\13/
CHECK_last   := last PRB flag
PLANT_trigger := s/\(lookup_hold *<= \)trigger_next || /\1/
CHECK_trigger := lookup hold
PLANT_window := s/\(trigger_window <= \)trigger_next || /\1/
CHECK_window := trigger window
PLANT_run    := s/copy_register \#(.ASYNC(1.b1)) builder_start_copy/copy_register builder_start_copy/
CHECK_run    := builder run
PLANT_kind   := s/\(cm_kind\[FLAG_GAIN\] *<= \)issue_position != 4.d11;/\11;/
FILE_kind    := dmrs_reference.sv
CHECK_kind   := result flags
PLANT_path   := 0,/at_path <= 1.b1;/s//at_path <= 0;/
FILE_path    := dmrs_reference.sv
CHECK_path   := path flag
PLANT_single := s/if (finish_at\[FINISH_PATH\])$$/if (finish_at[FINISH_STORE])/
CHECK_single := single PRB flag
PLANT_sum    := s/sums\[{bank, kind_next}\]/sums[{!bank, kind_next}]/
FILE_sum     := dmrs_reference.sv
CHECK_sum    := sum read ahead
PLANT_issue  := s/(ring\[5\] || ring\[1\] || ring\[2\])/(ring[5] || ring[1])/
FILE_issue   := dmrs_reference.sv
CHECK_issue  := issue slot
PLANT_code   := s/if (!elements)$$/if (at_path)/
FILE_code    := dmrs_reference.sv
CHECK_code   := phase code

.PHONY: test $(addprefix unit,$(UNITS)) $(addprefix extended,$(UNITS)) $(addprefix change,$(UNITS)) \
        selftest $(addprefix selftest-plant-,$(PLANTS)) lint ooc clean

test:
	@failed=""; \
	for unit in $(UNITS); do \
	    for run in unit extended change; do \
	        $(MAKE) --no-print-directory $$run$$unit || failed="$$failed $$run$$unit"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed"; exit 1; fi; \
	echo "all units passed in both modes"

$(BUILD)/unit%/expect.txt: $(MODEL) $(CASE)
	$(PYTHON) make_vectors.py --case $(CASE) --unit $* --out $(dir $@)

$(BUILD)/extended/unit%/expect.txt: $(MODEL) $(EXTENDED_CASE)
	$(PYTHON) make_vectors.py --case $(EXTENDED_CASE) --unit $* --out $(dir $@)

$(BUILD)/change/unit%/expect.txt: $(MODEL) $(CHANGE_CASE)
	$(PYTHON) make_vectors.py --case $(CHANGE_CASE) --unit $* --out $(dir $@)

$(BUILD)/obj%/Vestimator_tb: estimator_tb.sv $(RTL)
	mkdir -p $(BUILD)/obj$*
	verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT \
	    --top-module estimator_tb -GUNIT=$* --Mdir $(BUILD)/obj$* -j 2 estimator_tb.sv $(RTL) > /dev/null
	touch $@

$(addprefix unit,$(UNITS)): unit%: $(BUILD)/obj%/Vestimator_tb $(BUILD)/unit%/expect.txt
	@$(BUILD)/obj$*/Vestimator_tb +vectors=$(BUILD)/unit$* > $(BUILD)/unit$*/sim.log 2>&1; status=$$?; \
	grep -v "^- " $(BUILD)/unit$*/sim.log; echo "unit $*: exit $$status"; exit $$status

$(addprefix extended,$(UNITS)): extended%: $(BUILD)/obj%/Vestimator_tb $(BUILD)/extended/unit%/expect.txt
	@$(BUILD)/obj$*/Vestimator_tb +vectors=$(BUILD)/extended/unit$* > $(BUILD)/extended/unit$*/sim.log 2>&1; \
	status=$$?; grep -v "^- " $(BUILD)/extended/unit$*/sim.log; echo "unit $* in extended CP: exit $$status"; \
	exit $$status

$(addprefix change,$(UNITS)): change%: $(BUILD)/obj%/Vestimator_tb $(BUILD)/change/unit%/expect.txt
	@$(BUILD)/obj$*/Vestimator_tb +vectors=$(BUILD)/change/unit$* > $(BUILD)/change/unit$*/sim.log 2>&1; \
	status=$$?; grep -v "^- " $(BUILD)/change/unit$*/sim.log; echo "unit $* across mode changes: exit $$status"; \
	exit $$status

# every planted error must make the testbench fail
MUTATIONS := flip_z flip_numerator flip_timing flip_slope wrong_flags tight_deadline missing_mailbox
CHANGE_MUTATIONS := wrong_next_mode flip_extended_z extended_tag

selftest: $(BUILD)/obj0/Vestimator_tb $(addprefix selftest-plant-,$(PLANTS))
	@for mutation in $(MUTATIONS); do \
	    out=$(BUILD)/bad/$$mutation; \
	    $(PYTHON) make_vectors.py --case $(CASE) --unit 0 --mutation $$mutation --out $$out > /dev/null || exit 1; \
	    if $(BUILD)/obj0/Vestimator_tb +vectors=$$out > $$out/sim.log 2>&1; then \
	        echo "selftest: $$mutation passed, the testbench missed it"; exit 1; \
	    fi; \
	    grep -m 2 "FAIL" $$out/sim.log; \
	    echo "selftest: $$mutation caught"; \
	done
	@for mutation in $(CHANGE_MUTATIONS); do \
	    out=$(BUILD)/bad/change_$$mutation; \
	    $(PYTHON) make_vectors.py --case $(CHANGE_CASE) --unit 0 --mutation $$mutation --out $$out > /dev/null \
	        || exit 1; \
	    if $(BUILD)/obj0/Vestimator_tb +vectors=$$out > $$out/sim.log 2>&1; then \
	        echo "selftest: $$mutation across mode changes passed, the testbench missed it"; exit 1; \
	    fi; \
	    grep -m 2 "FAIL" $$out/sim.log; \
	    echo "selftest: $$mutation across mode changes caught"; \
	done

# the planted file, dmrs_estimator.sv unless named
plant_file = $(or $(FILE_$*),dmrs_estimator.sv)

$(addprefix selftest-plant-,$(PLANTS)): selftest-plant-%: $(BUILD)/unit0/expect.txt
	@mkdir -p $(BUILD)/fault_$*
	@sed '$(PLANT_$*)' $(ROOT)/rtl/$(plant_file) > $(BUILD)/fault_$*/$(plant_file)
	@! cmp -s $(ROOT)/rtl/$(plant_file) $(BUILD)/fault_$*/$(plant_file) || { \
	    echo "selftest: $*, the fault was not planted"; exit 1; }
	@verilator --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT \
	    --top-module estimator_tb -GUNIT=0 --Mdir $(BUILD)/fault_$*/obj -j 2 estimator_tb.sv \
	    $(filter-out %/$(plant_file),$(RTL)) $(BUILD)/fault_$*/$(plant_file) \
	    > $(BUILD)/fault_$*/build.log 2>&1
	@if $(BUILD)/fault_$*/obj/Vestimator_tb +vectors=$(BUILD)/unit0 > $(BUILD)/fault_$*/sim.log 2>&1; then \
	    echo "selftest: $* passed, the $(CHECK_$*) check missed it"; exit 1; \
	fi; \
	grep -m 1 -E "dmrs_(estimator 0|reference): $(CHECK_$*)" $(BUILD)/fault_$*/sim.log || { \
	    echo "selftest: $* failed without the $(CHECK_$*) check"; tail -n 3 $(BUILD)/fault_$*/sim.log; exit 1; }; \
	echo "selftest: $* caught"

# The builder and finish reset copies assert from rst asynchronously and
# release on the clock, while the other registers take rst on the clock.
LINT := verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET --top-module dmrs_estimator

lint:
	$(LINT) -GUNIT=0 $(RTL)
	$(LINT) -GUNIT=2 $(RTL)

# out-of-context place and route of one unit, local_clk at 163 MHz and loop_clk at 82 MHz
UNIT ?= 0
OOC_SEED ?= 1

ooc:
	cd $(ROOT) && UNIT=$(UNIT) SEED=$(OOC_SEED) sh tb/unit/estimator/ooc.sh

clean:
	rm -rf $(BUILD)

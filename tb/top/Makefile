# Top-level testbench runs, one run_case.py call per case

ROOT   := $(abspath ../..)
PYTHON ?= python3
RUN    := cd $(ROOT) && $(PYTHON) scripts/run_case.py

SHORT := smoke full_load alloc_change untracked_only drift_errors late_commit \
         tb_latency_drift tb_stop_mid_symbol tb_relock_accepted tb_relock_dropped \
         tb_framing_stall tb_commit_cutoff tb_reset_external tb_reset_spi \
         tb_reset_local tb_reset_local_pll tb_reset_loop tb_reset_radio doppler_lock_3prb \
         tb_user_moved tb_stop_in_prefix tb_radio_loss_round tb_deadline_on_time tb_deadline_late \
         tb_wrong_number tb_wrong_number_apart tb_marker_misplaced tb_wrong_number_twice \
         tb_marker_wrong_type tb_loop_reset_mailbox_9 tb_deadline_late_twice tb_stop_late_in_body \
         tb_irq_host tb_irq_sources tb_loss_after_dmrs tb_stop_in_frame_reset
LOOPBACK := smoke drift_errors tb_latency_drift tb_ext_smoke tb_ext_mode_change

# extended CP, run in short and full beside the normal cases
EXTENDED := tb_ext_smoke tb_ext_five_users tb_ext_radio_loss tb_ext_mode_change tb_ext_cutoff_before \
            tb_ext_cutoff_at tb_ext_cutoff_after tb_ext_reset_external tb_ext_reset_local \
            tb_ext_reset_local_pll tb_ext_reset_spi tb_ext_reset_loop tb_ext_reset_radio \
            tb_ext_loss_before_change tb_ext_loss_in_change tb_ext_deadline_late \
            tb_ext_reset_local_reads tb_deadline_late_change tb_ext_deadline_late_change tb_ext_mode_change_wander \
            tb_ext_cutoff_before_wander tb_ext_cutoff_at_wander tb_ext_cutoff_after_wander \
            tb_ext_loss_before_change_wander tb_ext_loss_to_extended_first tb_ext_loss_to_extended_middle \
            tb_ext_loss_to_extended_last tb_ext_loss_to_normal_first tb_ext_loss_to_normal_middle \
            tb_ext_loss_to_normal_last \
            tb_ext_irq_host tb_ext_irq_sources tb_ext_loss_after_dmrs tb_ext_loss_before_extended_zero \
            tb_ext_stop_in_frame_reset
FULL_EXTENDED := full_ext_five_users full_ext_radio_loss

.PHONY: short extended full-extended selftest plants random-init fourstate fourstate-smoke fourstate-extended fourstate-plant full \
        full-cases full-plants

short: $(addprefix short-,$(SHORT) $(EXTENDED))

short-%:
	$(RUN) tests/cases/$*.yaml

extended: $(addprefix short-,$(EXTENDED))

full-extended: $(addprefix full-,$(FULL_EXTENDED))

# the testbench against the model's own link encoders, and its planted faults
selftest: $(addprefix loopback-,$(LOOPBACK))
	$(RUN) tests/cases/smoke.yaml --dut loopback --plant re
	$(RUN) tests/cases/smoke.yaml --dut loopback --plant latency
	$(RUN) tests/cases/tb_ext_mode_change.yaml --dut loopback --plant latency_extended

loopback-%:
	$(RUN) tests/cases/$*.yaml --dut loopback

plants:
	$(RUN) tests/cases/smoke.yaml --plant re
	$(RUN) tests/cases/smoke.yaml --plant latency
	$(RUN) tests/cases/tb_reset_local_pll.yaml --plant reset
	$(RUN) tests/cases/tb_mode_write_normal.yaml --plant placed_mode
	$(RUN) tests/cases/tb_deadline_late.yaml --plant late_count
	$(RUN) tests/cases/tb_ext_mode_change.yaml --plant bank
	$(RUN) tests/cases/tb_ext_mode_change.yaml --plant bank_margin
	$(RUN) tests/cases/tb_stop_mid_symbol.yaml --plant loss_valid
	$(RUN) tests/cases/tb_ext_loss_to_normal_first.yaml --plant loss_bound
	$(RUN) tests/cases/tb_irq_host.yaml --plant irq_level
	$(RUN) tests/cases/tb_irq_host.yaml --plant irq_final
	$(RUN) tests/cases/tb_irq_host.yaml --plant irq_read
	$(RUN) tests/cases/tb_irq_host.yaml --plant irq_wait
	$(RUN) tests/cases/tb_irq_host.yaml --plant irq_placed

# Every register without an initial value starts at a value drawn from the
# seed, and a design check that fires on any clock fails the run.
RANDOM_CASES := smoke tb_ext_smoke
RANDOM_SEEDS := 1 2 3 4

random-init: $(foreach c,$(RANDOM_CASES),$(addprefix random-$(c)-,$(RANDOM_SEEDS)))

random-%:
	$(RUN) tests/cases/$(word 1,$(subst -, ,$*)).yaml --random-init $(word 2,$(subst -, ,$*))

fourstate: fourstate-smoke fourstate-extended fourstate-plant

# Icarus takes about 6,000 s on each smoke case with the DP16KD model
# (runs/tb/08-block-ram-model-icarus.md), so these two get 3 hours each
# instead of run_case's one.
FOURSTATE_TIMEOUT := 10800

fourstate-smoke:
	$(RUN) tests/cases/smoke.yaml --simulator icarus --timeout $(FOURSTATE_TIMEOUT)

fourstate-extended:
	$(RUN) tests/cases/tb_ext_smoke.yaml --simulator icarus --timeout $(FOURSTATE_TIMEOUT)

fourstate-plant:
	$(RUN) tests/cases/smoke.yaml --dut loopback --simulator icarus --plant unknown

# full-length cases at the pins, outside CI, and a wrong expectation planted in
# each of their checks
FULL := full_five_users full_radio_loss doppler_coast tb_loop_reset_event tb_loop_reset_take_up \
        tb_loop_reset_mailbox_10 tb_loop_reset_mailbox_8
FULL_PLANTS := radio bodies baseband dmrs lock bound

full: full-cases full-plants

full-cases: $(addprefix full-,$(FULL) $(FULL_EXTENDED))

full-plants: $(addprefix full-plant-,$(FULL_PLANTS))

full-plant-%:
	$(RUN) tests/cases/full_five_users.yaml --plant $*

full-%:
	$(RUN) tests/cases/$*.yaml

# Release run, every sign-off check in order. It installs the Python packages
# that the model tests and the placement picture use, so a new machine needs
# nothing else.

RELEASE := $(BUILD)/release
PNR_SEED1 := $(BUILD)/pnr/seed1

# the release whose pins, clock constraints and per-unit utilisation this
# release keeps to. Growth is limited against release 1.1, because every
# extended-CP change belongs to the release that added extended CP, and
# release 2.0 is printed beside it.
BASE_RELEASE := 1642a71
BASE_UNITS   := runs/synth/units-release-1.1.yaml
BESIDE_UNITS := runs/synth/units-release-2.0.yaml

.PHONY: release release-timing release-netlist release-bitstream release-summary

# Every step runs even after a failure, and the target fails if any step did.
# Synthesis runs first and alone, because several steps read its netlist and
# two makes must never write it together. The independent steps then run
# side by side, and the steps that read the routed seeds come last. The
# simulation steps run at a lower priority, so that each nextpnr process
# keeps a core against its time limit.
LOW := nice -n 10
release: SHELL := /bin/bash
release: .SHELLFLAGS := -o pipefail -c
release:
	rm -rf $(RELEASE)/logs $(RELEASE)/steps*.txt $(RELEASE)/timing*.txt $(RELEASE)/paths*.txt $(RELEASE)/summary.txt
	mkdir -p $(RELEASE)
	$(PYTHON) -m pip install -q --disable-pip-version-check pytest numpy pyyaml matplotlib
	$(PYTHON) scripts/run_checks.py --jobs 1 --logs $(RELEASE)/logs \
	    synth "$(MAKE) --no-print-directory synth" \
	    | tee $(RELEASE)/steps_synth.txt; \
	first=$$?; \
	$(PYTHON) scripts/run_checks.py --jobs 4 --logs $(RELEASE)/logs \
	    ci "$(LOW) $(MAKE) --no-print-directory ci" \
	    full "$(LOW) $(MAKE) --no-print-directory full" \
	    pnr-seeds "$(MAKE) --no-print-directory pnr-seeds" \
	    cdc "$(MAKE) --no-print-directory cdc" \
	    copies "$(MAKE) --no-print-directory copies" \
	    coverage "$(LOW) $(PYTHON) scripts/coverage.py" \
	    netlist "$(LOW) $(MAKE) --no-print-directory release-netlist" \
	    fourstate "$(LOW) $(MAKE) --no-print-directory -C tb/top -j2 fourstate" \
	    growth "$(PYTHON) scripts/check_growth.py build/synth/dfc_top.json --reference $(BASE_UNITS) --beside $(BESIDE_UNITS)" \
	    constraints "git diff --exit-code --stat $(BASE_RELEASE) -- constraints/" \
	    | tee $(RELEASE)/steps_checks.txt; \
	second=$$?; \
	$(PYTHON) scripts/run_checks.py --jobs 1 --logs $(RELEASE)/logs \
	    timing "$(MAKE) --no-print-directory release-timing" \
	    bitstream "$(MAKE) --no-print-directory release-bitstream" \
	    floorplan "$(MAKE) --no-print-directory floorplan" \
	    | tee $(RELEASE)/steps_routed.txt; \
	third=$$?; \
	cat $(RELEASE)/steps_synth.txt $(RELEASE)/steps_checks.txt $(RELEASE)/steps_routed.txt > $(RELEASE)/steps.txt; \
	$(MAKE) --no-print-directory release-summary; \
	[ $$first -eq 0 ] && [ $$second -eq 0 ] && [ $$third -eq 0 ]

# Committed seed and at least one other, all four reported. A report counts
# only if its stamp matches the digest of the current netlist, constraints
# and command, so a stale or failed run's report is never judged. A seed
# meets timing only if its crossing paths and MISO path pass as well.
release-timing:
	mkdir -p $(RELEASE)
	@met=""; \
	for seed in $(SEEDS); do \
	    folder=$(BUILD)/pnr/seed$$seed; \
	    echo "--- seed $$seed"; \
	    if ! $(MAKE) --no-print-directory -s pnr-current SEED=$$seed; then echo "seed $$seed: no current report"; \
	    elif status=0; \
	        $(PYTHON) scripts/check_timing.py $$folder/report.json --summary $(RELEASE)/timing_seed$$seed.txt || status=1; \
	        $(PYTHON) scripts/check_paths.py $$folder/routed.sdf --summary $(RELEASE)/paths_seed$$seed.txt || status=1; \
	        [ $$status -eq 0 ]; then \
	        met="$$met $$seed"; fi; \
	done; \
	echo "seeds that meet timing:$${met:- none}" | tee $(RELEASE)/timing.txt; \
	case " $$met " in *" 1 "*) ;; *) echo "release-timing: the committed seed 1 fails"; exit 1;; esac; \
	if [ $$(echo $$met | wc -w) -lt 2 ]; then echo "release-timing: no other seed meets timing"; exit 1; fi

release-netlist:
	$(MAKE) --no-print-directory -C tb/top/netlist/check
	$(PYTHON) scripts/netlist_sim.py tests/cases/smoke.yaml
	$(PYTHON) scripts/netlist_sim.py tests/cases/tb_ext_smoke.yaml

# The config must come from the current place and route of seed 1.
release-bitstream:
	rm -f $(PNR_SEED1)/$(TOP).bit
	$(MAKE) --no-print-directory pnr-current SEED=1
	grep -q '^\.device LFE5U-85F$$' $(PNR_SEED1)/$(TOP).config
	$(MAKE) --no-print-directory bitstream
	test -s $(PNR_SEED1)/$(TOP).bit
	@echo "bitstream: $(PNR_SEED1)/$(TOP).bit, $$(stat -c %s $(PNR_SEED1)/$(TOP).bit) bytes"

release-summary:
	@{ \
	echo "catawba-dfc release run"; \
	if git rev-parse HEAD > /dev/null 2>&1; then \
	    echo "commit $$(git rev-parse HEAD), $$(git status --porcelain | wc -l) uncommitted paths"; \
	else echo "commit unknown, not a git checkout"; fi; \
	echo; \
	grep -E '^[a-z0-9-]+ +(pass|FAIL) +[0-9]+ s$$|^checks:' $(RELEASE)/steps.txt || echo "steps: no result"; \
	echo; \
	cat $(RELEASE)/timing.txt 2>/dev/null || echo "timing: no result"; \
	grep -h -E '^(total|cases:|coverage:)' $(RELEASE)/logs/coverage.log 2>/dev/null || echo "coverage: no result"; \
	grep -h -E '^(cells:|symbols:|errors:|netlist_sim:)' $(RELEASE)/logs/netlist.log 2>/dev/null \
	    || echo "netlist: no result"; \
	grep -h -E '^(symbols:|run_case:.*(passes|FAILS))' $(RELEASE)/logs/fourstate.log 2>/dev/null \
	    || echo "fourstate: no result"; \
	grep -h '^bitstream:' $(RELEASE)/logs/bitstream.log 2>/dev/null || echo "bitstream: no result"; \
	grep -h '^check_growth:' $(RELEASE)/logs/growth.log 2>/dev/null || echo "growth: no result"; \
	} | tee $(RELEASE)/summary.txt

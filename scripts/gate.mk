# ============================================================================
# gate.mk : cell model tests and netlist smoke test
# ============================================================================

# The netlist build and simulation take about 16 minutes on two cores, most
# of the CI budget, so the smoke test is a release target only.
.PHONY: gate-models gate icarus

gate-models:
	$(PYTHON) tests/tb/gate/run.py models --faults --build $(BUILD)/gate

gate: synth gate-models
	$(PYTHON) tests/tb/gate/run.py smoke --build $(BUILD)/gate

# Four-state run of clean_64qam on Icarus, about 6 minutes on one core
icarus:
	$(PYTHON) tests/tb/top/run.py --simulator icarus --build $(BUILD)/tb_icarus --jobs 1 --timeout 1800 clean_64qam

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

# Four-state runs on Icarus. ADC 1 of capture_fill_never_clocked sends no
# clock for its first 26 us, and only a four-state run leaves the write side
# of its capture FIFO unknown until then.
icarus:
	$(PYTHON) tests/tb/top/run.py --simulator icarus --build $(BUILD)/tb_icarus --jobs 2 --timeout 1800 \
	    clean_64qam capture_fill_never_clocked

# HOST PROGRAM TESTS
# pdctl-test runs the tests on the fake bridge and the co-simulation cases marked fast, on the
# fallback and variant A binaries. pdctl-cosim runs every co-simulation case and appends each
# one's simulated and wall time to $(PDCTL_TIMES).
PDCTL_TIMES  := $(abspath $(BUILD))/pdctl/cosim-times.txt
PDCTL_PYTEST := PYTHONPATH=host PD_COSIM_BUILD=$(abspath $(COSIM_BUILD)) PDCTL_COSIM_TIMES=$(PDCTL_TIMES) \
                $(PYTHON) -m pytest -q -p no:cacheprovider host/tests --ignore=host/tests/test_sim_transport.py

.PHONY: pdctl-test pdctl-cosim
pdctl-test: $(COSIM_BUILD)/fallback/Vcosim $(COSIM_BUILD)/A/Vcosim
	$(PDCTL_PYTEST) -m 'not cosim or fast'

pdctl-cosim: $(COSIM_BUILD)/fallback/Vcosim $(COSIM_BUILD)/A/Vcosim $(COSIM_BUILD)/B/Vcosim
	$(PDCTL_PYTEST) -m cosim --durations=0

# HOST PROGRAM TESTS
PDCTL_PYTEST := PYTHONPATH=host $(PYTHON) -m pytest -q -p no:cacheprovider host/tests \
                --ignore=host/tests/test_sim_transport.py

.PHONY: pdctl-test pdctl-cosim
pdctl-test:
	$(PDCTL_PYTEST) -m 'not cosim'

pdctl-cosim:
	$(PDCTL_PYTEST) -m cosim

# HOST PROGRAM TESTS
PDCTL_PYTEST := PYTHONPATH=host $(PYTHON) -m pytest -q -p no:cacheprovider host/tests

.PHONY: pdctl-test pdctl-cosim
pdctl-test:
	$(PDCTL_PYTEST) -m 'not cosim'

pdctl-cosim:
	$(PDCTL_PYTEST) -m cosim

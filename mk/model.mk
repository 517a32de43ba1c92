MODEL_PY := PYTHONPATH=model $(or $(PYTHON),python3)

# variant:scenario pairs; each is written to tests/cases/<variant>_<scenario>.case
MODEL_CASES := \
	A:skew A:window_edge A:release_race A:min_max A:fcs_errors A:full_bucket A:same_tap \
	A:ttl_mac A:oversubscribed A:idle_gap A:w_step A:debug_read A:tx_reset A:rx_stop \
	A:snapshot_stop \
	B:skew B:release_race B:replace_expiry B:preference B:min_max B:fcs_errors B:full_bucket \
	B:same_tap B:ttl_mac B:oversubscribed B:idle_gap B:w_step B:tx_reset

.PHONY: model-test cases rates

model-test:
	$(MODEL_PY) -m pytest -q model/tests

cases:
	@set -e; files=; \
	for pair in $(MODEL_CASES); do \
		variant=$${pair%%:*}; scenario=$${pair#*:}; \
		file=tests/cases/$$(echo $$variant | tr AB ab)_$$scenario.case; \
		$(MODEL_PY) -m pdmodel gen $$scenario --variant $$variant -o $$file; \
		files="$$files $$file"; \
	done; \
	if ! git diff --quiet -- $$files || [ -n "$$(git status --porcelain -- $$files)" ]; then \
		git status --short -- $$files; \
		echo "generated cases differ from the committed ones"; exit 1; \
	fi

rates:
	$(MODEL_PY) -m pdmodel rates

MODEL_PY := PYTHONPATH=model $(or $(PYTHON),python3)

# variant:scenario pairs; each is written to tests/cases/<variant>_<scenario>.case
MODEL_CASES := \
	A:skew A:window_edge A:release_race A:min_max A:fcs_errors A:full_bucket A:same_tap \
	A:ttl_mac A:oversubscribed A:idle_gap A:w_step A:debug_read A:tx_reset A:rx_stop \
	A:snapshot_stop \
	B:skew B:release_race B:replace_expiry B:preference B:min_max B:fcs_errors B:full_bucket \
	B:same_tap B:ttl_mac B:oversubscribed B:idle_gap B:w_step B:tx_reset
MODEL_CASES += B:debug_read A:window_writes B:window_writes A:max_tick B:max_tick A:rx_rejoin B:rx_rejoin
MODEL_CASES += A:rx_reset B:rx_reset A:core_reset B:core_reset A:sram_reset B:sram_reset A:usb_reset B:usb_reset
MODEL_CASES += A:chain_s2 B:chain_s2 A:chain_s2_short B:chain_s2_short B:chain_replace_due A:chain_mixed B:chain_mixed \
	A:chain_release_race B:chain_release_race A:chain_release_race_short B:chain_release_race_short \
	A:chain_rx_stop B:chain_rx_stop A:chain_core_reset B:chain_core_reset \
	A:chain_companion_full B:chain_companion_full A:chain_release_order B:chain_release_order
MODEL_CASES += A:vlan_id_skip B:vlan_id_skip A:vlan_id_skip_off B:vlan_id_skip_off
MODEL_CASES += A:snapshot_rejoin B:snapshot_rejoin A:core_reset_egress B:core_reset_egress A:capture_phase B:capture_phase A:core_reset_overlap B:core_reset_overlap
MODEL_CASES += A:snapshot_mid_stop B:snapshot_mid_stop A:snapshot_tx_unlock B:snapshot_tx_unlock
MODEL_CASES += A:settings_reset B:settings_reset A:idle_admission B:idle_admission
MODEL_CASES += A:buddy_companion B:buddy_companion A:buddy_full B:buddy_full A:buddy_race B:buddy_race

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
MODEL_CASES += A:spread_placement B:spread_placement A:spread_companion B:spread_companion
MODEL_CASES += A:jumbo_copies B:jumbo_copies A:qinq_copies B:qinq_copies A:jumbo_too_long B:jumbo_too_long \
	A:frame_max B:frame_max A:jumbo_tx_reset B:jumbo_tx_reset A:jumbo_core_reset B:jumbo_core_reset \
	A:jumbo_rx_stop B:jumbo_rx_stop A:jumbo_capture_phase B:jumbo_capture_phase \
	A:jumbo_window_edge B:jumbo_window_edge A:underrun_planted B:underrun_planted
